// Stuck-ready miter of the patch alone
module ready_alone
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         stripped_valid,
  input  logic [255:0] stripped_data,
  input  logic [5:0]   stripped_bytes,
  input  logic         stripped_last,
  input  logic [1:0]   stripped_beat,
  input  logic         head_valid,
  input  head_t        head,
  input  logic         patched_ready
);

  typedef struct packed {
    logic         stripped_ready;
    logic         head_advance;
    logic         patched_valid;
    logic [255:0] patched_data;
    logic [5:0]   patched_bytes;
    logic         patched_last;
    logic         patched_first;
  } outputs_t;

  outputs_t original;
  outputs_t stuck;

  // Drive both copies from the same free inputs
  xlat_patch u_original (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .stripped_valid(stripped_valid),
    .stripped_ready(original.stripped_ready),
    .stripped_data (stripped_data),
    .stripped_bytes(stripped_bytes),
    .stripped_last (stripped_last),
    .stripped_beat (stripped_beat),
    .head_valid    (head_valid),
    .head          (head),
    .head_advance  (original.head_advance),
    .patched_valid (original.patched_valid),
    .patched_ready (patched_ready),
    .patched_data  (original.patched_data),
    .patched_bytes (original.patched_bytes),
    .patched_last  (original.patched_last),
    .patched_first (original.patched_first)
  );

  xlat_patch_stuck u_stuck (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .stripped_valid(stripped_valid),
    .stripped_ready(stuck.stripped_ready),
    .stripped_data (stripped_data),
    .stripped_bytes(stripped_bytes),
    .stripped_last (stripped_last),
    .stripped_beat (stripped_beat),
    .head_valid    (head_valid),
    .head          (head),
    .head_advance  (stuck.head_advance),
    .patched_valid (stuck.patched_valid),
    .patched_ready (patched_ready),
    .patched_data  (stuck.patched_data),
    .patched_bytes (stuck.patched_bytes),
    .patched_last  (stuck.patched_last),
    .patched_first (stuck.patched_first)
  );

  // Compare the handshake and the patched beat
  always_comb begin
    if (!reset) begin
      assert (!stripped_valid || original.stripped_ready == stuck.stripped_ready);
      assert (original.head_advance == stuck.head_advance);
    end
    assert (original.patched_valid == stuck.patched_valid);
    assert (original.patched_data == stuck.patched_data);
  end

endmodule
