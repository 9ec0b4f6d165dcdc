// Stuck-gate miter of the translator alone
module gate_alone
  import xlat_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        build_valid,
  input  logic        build_exception,
  input  record_t     build_record,
  input  context_t    build_context,
  input  logic [15:0] build_identification
);

  typedef struct packed {
    logic         header_valid;
    logic [159:0] ipv4_header;
    logic [15:0]  l4_delta;
    logic         l4_is_tcp;
  } outputs_t;

  outputs_t original;
  outputs_t stuck;

  // Drive both copies from the same free inputs
  xlat_translator u_original (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .build_valid         (build_valid),
    .build_exception     (build_exception),
    .build_record        (build_record),
    .build_context       (build_context),
    .build_identification(build_identification),
    .header_valid        (original.header_valid),
    .ipv4_header         (original.ipv4_header),
    .l4_delta            (original.l4_delta),
    .l4_is_tcp           (original.l4_is_tcp)
  );

  xlat_translator_stuck u_stuck (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .build_valid         (build_valid),
    .build_exception     (build_exception),
    .build_record        (build_record),
    .build_context       (build_context),
    .build_identification(build_identification),
    .header_valid        (stuck.header_valid),
    .ipv4_header         (stuck.ipv4_header),
    .l4_delta            (stuck.l4_delta),
    .l4_is_tcp           (stuck.l4_is_tcp)
  );

  // Compare the outputs
  always_comb begin
    assert (original == stuck);
  end

endmodule
