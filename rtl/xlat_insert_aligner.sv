// Insert aligner
module xlat_insert_aligner
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         patched_valid,
  output logic         patched_ready,
  input  logic [255:0] patched_data,
  input  logic [5:0]   patched_bytes,
  input  logic         patched_last,
  input  logic         patched_first,
  input  logic         head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  head_t        head,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_pop,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [15:0]  out_user
);

  logic [1:0]   whole_beats;
  logic [4:0]   remainder;
  logic         output_free;
  logic         template_phase;
  logic         emit_template;
  logic         emit_flush;
  logic         emit_stream;
  logic         emit;

  logic [1:0]   template_beats_q;
  logic         flush_q;
  logic [247:0] carry_q;
  logic [4:0]   carry_bytes_q;
  logic         carry_clock;

  logic [503:0] spread;
  logic [255:0] template_beat;
  logic [255:0] tail_source;
  logic [255:0] tail_mask;
  logic [255:0] low_part;
  logic [255:0] stream_data;
  logic [6:0]   stream_total;
  logic         stream_last;
  logic         stream_spill;
  logic [5:0]   stream_bytes;

  logic [255:0] data_next;
  logic [5:0]   bytes_next;
  logic         last_next;
  logic [5:0]   out_bytes_q;
  logic         out_clock;

  // Split the template length
  assign whole_beats = head.template_length[6:5];
  assign remainder = head.template_length[4:0];

  // Choose this cycle's work
  // Template beats wait for the stream's first beat, so that a packet that has begun
  // leaves without a gap.
  assign output_free = ~out_valid | out_ready;
  assign template_phase = template_beats_q < whole_beats;
  assign patched_ready = head_valid & output_free & ~flush_q & ~template_phase;
  assign emit_template = head_valid & output_free & ~flush_q & template_phase & patched_valid;
  assign emit_flush = head_valid & output_free & flush_q;
  assign emit_stream = patched_valid & patched_ready;
  assign emit = emit_template | emit_flush | emit_stream;

  // Select a whole template beat
  assign template_beat = template_beats_q[0] ? head.template_bytes[511:256] : head.template_bytes[255:0];

  // Mask the template bytes in front of the stream
  assign tail_source = whole_beats != 2'd0 ? head.template_bytes[511:256] : head.template_bytes[255:0];

  always_comb begin
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++)
      tail_mask[8*byte_index +: 8] = {8{5'(byte_index) < remainder}};
  end

  // Shift the stream behind the template
  // The upper half of the spread holds the bytes that move into the next beat.
  assign spread = 504'({256'd0, patched_data} << {remainder, 3'b000});
  assign low_part = spread[255:0];
  assign stream_data = low_part | (patched_first ? tail_source & tail_mask : {8'd0, carry_q});

  // Count stream bytes
  assign stream_total = {2'd0, remainder} + {1'b0, patched_bytes};
  assign stream_last = patched_last & (stream_total <= 7'd32);
  assign stream_spill = patched_last & (stream_total > 7'd32);
  assign stream_bytes = stream_total > 7'd32 ? 6'd32 : stream_total[5:0];

  // Track the packet
  assign head_pop = emit_flush | (emit_stream & stream_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      template_beats_q <= 2'd0;
      flush_q <= 1'b0;
    end else begin
      // Test the events apart, the one that wins last
      // The events of each pair never coincide, and the equivalence reference writes such an
      // else-if pair as a choice with an x default.
      if (emit_template)
        template_beats_q <= template_beats_q + 2'd1;
      if (head_pop)
        template_beats_q <= 2'd0;
      if (emit_stream && stream_spill)
        flush_q <= 1'b1;
      if (emit_flush)
        flush_q <= 1'b0;
    end
  end

  // Keep the bytes that spill over
  xlat_clock_gate u_carry_gate (
    .clk      (clk),
    .enable   (emit_stream | reset),
    .scan_en  (scan_en),
    .gated_clk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_q <= spread[503:256];
    carry_bytes_q <= stream_total[4:0];
  end

  // Form the egress beat
  always_comb begin
    data_next = stream_data;
    bytes_next = stream_bytes;
    last_next = stream_last;
    if (emit_template) begin
      data_next = template_beat;
      bytes_next = 6'd32;
      last_next = 1'b0;
    end
    if (emit_flush) begin
      data_next = {8'd0, carry_q};
      bytes_next = {1'b0, carry_bytes_q};
      last_next = 1'b1;
    end
  end

  // Register the egress beat
  xlat_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (emit | reset),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= data_next;
    out_bytes_q <= bytes_next;
    out_last <= last_next;
    out_user <= head.user;
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= emit | (out_valid & ~out_ready);
  end

  // Expand the byte count into keep
  always_comb begin
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++)
      out_keep[byte_index] = 6'(byte_index) < out_bytes_q;
  end

endmodule
