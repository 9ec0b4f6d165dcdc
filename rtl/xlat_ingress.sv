// Ingress register and admission
module xlat_ingress
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         clear_busy,
  input  logic         credit_available,
  input  logic         fifo_nearly_full,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,
  output logic         beat_first,
  output logic         beat_last,
  output logic [2:0]   beat_index,
  output logic [15:0]  beat_user,
  output logic         start_accepted
);

  logic         ready_q;
  logic         accept;
  logic         at_start_q;
  logic         at_start_next;
  logic         start_now;
  logic [1:0]   since_start_q;
  logic         spacing_ok;
  logic         ready_next;
  logic [2:0]   index_next;
  logic         beat_clock;
  logic [255:0] data_q;
  logic [31:0]  keep_q;

  assign s_axis_tready = ready_q & ~reset;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Track packet starts
  assign start_now = accept & at_start_q;
  assign at_start_next = accept ? s_axis_tlast : at_start_q;

  // Count cycles since the last start
  always_ff @(posedge clk) begin
    if (reset) begin
      at_start_q <= 1'b1;
      since_start_q <= 2'd2;
    end else begin
      at_start_q <= at_start_next;
      if (start_now)
        since_start_q <= 2'd0;
      else if (since_start_q != 2'd2)
        since_start_q <= since_start_q + 2'd1;
    end
  end

  // Decide ready for the edge after next
  // Whether that edge can bring a first beat depends on the tlast of the beat taken at this
  // edge, so the port's tlast enters the ready logic here.
  assign spacing_ok = ~start_now & (since_start_q == 2'd2);
  assign ready_next = ~clear_busy & ~fifo_nearly_full & (~at_start_next | (credit_available & spacing_ok));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
      start_accepted <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_valid <= accept;
      start_accepted <= start_now;
    end
  end

  // Register the beat
  assign index_next = at_start_q ? 3'd0 : (beat_index == 3'd7 ? 3'd7 : beat_index + 3'd1);

  xlat_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (accept | reset),
    .scan_en  (scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    data_q <= s_axis_tdata;
    keep_q <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_first <= at_start_q;
    beat_index <= index_next;
  end

  // Hold the first beat's user field
  always_ff @(posedge clk) begin
    if (start_now)
      beat_user <= s_axis_tuser;
  end

  // Mask bytes by keep
  always_comb begin
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++)
      beat_data[8*byte_index +: 8] = data_q[8*byte_index +: 8] & {8{keep_q[byte_index]}};
  end

  // Count kept bytes
  // Keep is contiguous from byte 0, so each count bit is read off the edge of the ones.
  always_comb begin
    beat_bytes = {keep_q[31], 5'd0};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int group = 0; group < (BEAT_BYTES >> (bit_index + 1)); group++) begin
        beat_bytes[bit_index] = beat_bytes[bit_index]
          | (keep_q[(group << (bit_index + 1)) + (1 << bit_index) - 1] & ~keep_q[((group + 1) << (bit_index + 1)) - 1]);
      end
    end
  end

endmodule
