// Stuck-gate miter in the translator's context
module gate_miter
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         build_valid,
  input  logic         build_exception,
  input  record_t      build_record,
  input  context_t     build_context,
  input  logic [15:0]  build_identification,
  input  logic         header_valid,
  input  logic [159:0] ipv4_header,
  input  logic [15:0]  l4_delta,
  input  logic         l4_is_tcp,
  input  logic         head_write,
  input  logic         head_exception
);

  logic         stuck_header_valid;
  logic [159:0] stuck_ipv4_header;
  logic [15:0]  stuck_l4_delta;
  logic         stuck_l4_is_tcp;

  // Feed the mutant the real translator's inputs
  xlat_translator_stuck u_stuck (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .build_valid         (build_valid),
    .build_exception     (build_exception),
    .build_record        (build_record),
    .build_context       (build_context),
    .build_identification(build_identification),
    .header_valid        (stuck_header_valid),
    .ipv4_header         (stuck_ipv4_header),
    .l4_delta            (stuck_l4_delta),
    .l4_is_tcp           (stuck_l4_is_tcp)
  );

  // Compare every output where the head queue stores it for a translated packet
  // After a reset the header registers of the two copies differ until the next translation, and an
  // exception head written before then carries that difference. The patch reads none of these fields
  // of an exception head, which the ignore task proves.
  always_comb begin
    assert (header_valid == stuck_header_valid);
    if (head_write && !head_exception) begin
      assert (ipv4_header == stuck_ipv4_header);
      assert (l4_delta == stuck_l4_delta);
      assert (l4_is_tcp == stuck_l4_is_tcp);
    end
  end

endmodule

bind xlat gate_miter u_gate_miter (
  .clk                 (clk),
  .reset               (reset),
  .build_valid         (build_valid),
  .build_exception     (build_exception),
  .build_record        (build_record),
  .build_context       (build_result.entry),
  .build_identification(build_identification),
  .header_valid        (header_valid),
  .ipv4_header         (ipv4_header),
  .l4_delta            (l4_delta),
  .l4_is_tcp           (l4_is_tcp),
  .head_write          (head_write),
  .head_exception      (head_partial.exception)
);
