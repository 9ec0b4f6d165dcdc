// Exception heads in the patch and insert aligner
module gate_ignore
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         stripped_valid,
  input  logic [255:0] stripped_data,
  input  logic [5:0]   stripped_bytes,
  input  logic         stripped_last,
  input  logic [1:0]   stripped_beat,
  input  logic         patch_valid,
  input  head_t        patch_head,
  input  logic         insert_valid,
  input  head_t        insert_head,
  input  logic [176:0] other_patch_fields,
  input  logic [176:0] other_insert_fields,
  input  logic         out_ready
);

  typedef struct packed {
    logic         stripped_ready;
    logic         head_advance;
    logic         patched_valid;
    logic [255:0] patched_data;
    logic [5:0]   patched_bytes;
    logic         patched_last;
    logic         patched_first;
    logic         patched_ready;
    logic         head_pop;
    logic         out_valid;
    logic [255:0] out_data;
    logic [31:0]  out_keep;
    logic         out_last;
    logic [15:0]  out_user;
  } outputs_t;

  head_t    other_patch_head;
  head_t    other_insert_head;
  outputs_t original;
  outputs_t other;

  // Give the exception heads other translator fields
  always_comb begin
    other_patch_head = patch_head;
    other_insert_head = insert_head;
    if (patch_head.exception) begin
      {other_patch_head.ipv4_header, other_patch_head.l4_is_tcp, other_patch_head.l4_delta} = other_patch_fields;
    end
    if (insert_head.exception) begin
      {other_insert_head.ipv4_header, other_insert_head.l4_is_tcp, other_insert_head.l4_delta} = other_insert_fields;
    end
  end

  // Run the payload end of the design on both heads
  xlat_patch u_patch (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .stripped_valid(stripped_valid),
    .stripped_ready(original.stripped_ready),
    .stripped_data (stripped_data),
    .stripped_bytes(stripped_bytes),
    .stripped_last (stripped_last),
    .stripped_beat (stripped_beat),
    .head_valid    (patch_valid),
    .head          (patch_head),
    .head_advance  (original.head_advance),
    .patched_valid (original.patched_valid),
    .patched_ready (original.patched_ready),
    .patched_data  (original.patched_data),
    .patched_bytes (original.patched_bytes),
    .patched_last  (original.patched_last),
    .patched_first (original.patched_first)
  );

  xlat_insert_aligner u_insert (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .patched_valid(original.patched_valid),
    .patched_ready(original.patched_ready),
    .patched_data (original.patched_data),
    .patched_bytes(original.patched_bytes),
    .patched_last (original.patched_last),
    .patched_first(original.patched_first),
    .head_valid   (insert_valid),
    .head         (insert_head),
    .head_pop     (original.head_pop),
    .out_valid    (original.out_valid),
    .out_ready    (out_ready),
    .out_data     (original.out_data),
    .out_keep     (original.out_keep),
    .out_last     (original.out_last),
    .out_user     (original.out_user)
  );

  xlat_patch u_other_patch (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .stripped_valid(stripped_valid),
    .stripped_ready(other.stripped_ready),
    .stripped_data (stripped_data),
    .stripped_bytes(stripped_bytes),
    .stripped_last (stripped_last),
    .stripped_beat (stripped_beat),
    .head_valid    (patch_valid),
    .head          (other_patch_head),
    .head_advance  (other.head_advance),
    .patched_valid (other.patched_valid),
    .patched_ready (other.patched_ready),
    .patched_data  (other.patched_data),
    .patched_bytes (other.patched_bytes),
    .patched_last  (other.patched_last),
    .patched_first (other.patched_first)
  );

  xlat_insert_aligner u_other_insert (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .patched_valid(other.patched_valid),
    .patched_ready(other.patched_ready),
    .patched_data (other.patched_data),
    .patched_bytes(other.patched_bytes),
    .patched_last (other.patched_last),
    .patched_first(other.patched_first),
    .head_valid   (insert_valid),
    .head         (other_insert_head),
    .head_pop     (other.head_pop),
    .out_valid    (other.out_valid),
    .out_ready    (out_ready),
    .out_data     (other.out_data),
    .out_keep     (other.out_keep),
    .out_last     (other.out_last),
    .out_user     (other.out_user)
  );

  // Compare the outputs
  always_comb begin
    assert (original == other);
  end

endmodule
