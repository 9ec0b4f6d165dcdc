// IPv4 header and L4 checksum patch
module xlat_patch
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stripped_valid,
  output logic         stripped_ready,
  input  logic [255:0] stripped_data,
  input  logic [5:0]   stripped_bytes,
  input  logic         stripped_last,
  input  logic [1:0]   stripped_beat,
  input  logic         head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  head_t        head,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_advance,
  output logic         patched_valid,
  input  logic         patched_ready,
  output logic [255:0] patched_data,
  output logic [5:0]   patched_bytes,
  output logic         patched_last,
  output logic         patched_first
);

  logic         take;
  logic         header_write;
  logic         checksum_beat;
  logic         checksum_inside;
  logic         checksum_write;
  logic [15:0]  checksum;
  logic [16:0]  sum;
  logic [15:0]  folded;
  logic [15:0]  adjusted;
  logic [15:0]  result;
  logic [255:0] data_next;
  logic         patched_clock;

  // Take a beat once its head is present
  assign stripped_ready = head_valid & (~patched_valid | patched_ready);
  assign take = stripped_valid & stripped_ready;
  assign head_advance = take & stripped_last;

  // Locate the checksum lane
  assign header_write = ~head.exception & (stripped_beat == 2'd0);
  assign checksum_beat = head.l4_is_tcp ? stripped_beat == 2'd1 : stripped_beat == 2'd0;
  assign checksum_inside = head.l4_is_tcp ? stripped_bytes >= 6'd6 : stripped_bytes >= 6'd28;
  assign checksum_write = ~head.exception & checksum_beat & checksum_inside;
  assign checksum = head.l4_is_tcp ? {stripped_data[39:32], stripped_data[47:40]} : {stripped_data[215:208], stripped_data[223:216]};

  // Adjust the checksum in one's complement
  assign sum = {1'b0, ~checksum} + {1'b0, head.l4_delta};
  assign folded = sum[15:0] + {15'd0, sum[16]};
  assign adjusted = ~folded;
  assign result = (~head.l4_is_tcp & (adjusted == 16'h0000)) ? 16'hFFFF : adjusted;

  // Write header and checksum into the beat
  always_comb begin
    data_next = stripped_data;
    if (header_write)
      data_next[159:0] = head.ipv4_header;
    if (checksum_write && head.l4_is_tcp)
      data_next[47:32] = {result[7:0], result[15:8]};
    if (checksum_write && !head.l4_is_tcp)
      data_next[223:208] = {result[7:0], result[15:8]};
  end

  // Register the patched beat
  xlat_clock_gate u_patched_gate (
    .clk      (clk),
    .enable   (take | reset),
    .scan_en  (scan_en),
    .gated_clk(patched_clock)
  );

  always_ff @(posedge patched_clock) begin
    patched_data <= data_next;
    patched_bytes <= stripped_bytes;
    patched_last <= stripped_last;
    patched_first <= stripped_beat == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      patched_valid <= 1'b0;
    else
      patched_valid <= take | (patched_valid & ~patched_ready);
  end

endmodule
