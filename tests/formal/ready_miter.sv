// Stuck-ready miter in the patch's context
module ready_miter
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         stripped_valid,
  input  logic         stripped_ready,
  input  logic [255:0] stripped_data,
  input  logic [5:0]   stripped_bytes,
  input  logic         stripped_last,
  input  logic [1:0]   stripped_beat,
  input  logic         head_valid,
  input  head_t        head,
  input  logic         head_advance,
  input  logic         patched_valid,
  input  logic         patched_ready,
  input  logic [255:0] patched_data,
  input  logic [5:0]   patched_bytes,
  input  logic         patched_last,
  input  logic         patched_first
);

  logic         stuck_stripped_ready;
  logic         stuck_head_advance;
  logic         stuck_patched_valid;
  logic [255:0] stuck_patched_data;
  logic [5:0]   stuck_patched_bytes;
  logic         stuck_patched_last;
  logic         stuck_patched_first;

  // Feed the mutant the real patch's inputs
  xlat_patch_stuck u_stuck (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .stripped_valid(stripped_valid),
    .stripped_ready(stuck_stripped_ready),
    .stripped_data (stripped_data),
    .stripped_bytes(stripped_bytes),
    .stripped_last (stripped_last),
    .stripped_beat (stripped_beat),
    .head_valid    (head_valid),
    .head          (head),
    .head_advance  (stuck_head_advance),
    .patched_valid (stuck_patched_valid),
    .patched_ready (patched_ready),
    .patched_data  (stuck_patched_data),
    .patched_bytes (stuck_patched_bytes),
    .patched_last  (stuck_patched_last),
    .patched_first (stuck_patched_first)
  );

  // Compare every output
  // The strip aligner reads the ready only while its beat is valid, so the ready is compared then. In a
  // reset both handshake outputs go only to blocks that are themselves in reset, so they are not compared.
  always_comb begin
    if (!reset) begin
      assert (!stripped_valid || stripped_ready == stuck_stripped_ready);
      assert (head_advance == stuck_head_advance);
    end
    assert (patched_valid == stuck_patched_valid);
    assert (patched_data == stuck_patched_data);
    assert (patched_bytes == stuck_patched_bytes);
    assert (patched_last == stuck_patched_last);
    assert (patched_first == stuck_patched_first);
  end

endmodule

bind xlat ready_miter u_ready_miter (
  .clk           (clk),
  .reset         (reset),
  .stripped_valid(stripped_valid),
  .stripped_ready(stripped_ready),
  .stripped_data (stripped_data),
  .stripped_bytes(stripped_bytes),
  .stripped_last (stripped_last),
  .stripped_beat (stripped_beat),
  .head_valid    (patch_valid),
  .head          (patch_head),
  .head_advance  (patch_advance),
  .patched_valid (patched_valid),
  .patched_ready (patched_ready),
  .patched_data  (patched_data),
  .patched_bytes (patched_bytes),
  .patched_last  (patched_last),
  .patched_first (patched_first)
);
