// Egress register and skid buffer
module xlat_egress
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_keep,
  input  logic         out_last,
  input  logic [15:0]  out_user,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,
  output logic         packet_sent
);

  logic         take;
  logic         accept;
  logic         skid_full;
  logic         output_load;
  logic         skid_load;
  logic         output_clock;
  logic         skid_clock;
  logic [255:0] skid_data_q;
  logic [31:0]  skid_keep_q;
  logic         skid_last_q;
  logic [15:0]  skid_user_q;

  // Decide the moves
  // The ready register is high exactly when the skid register is empty.
  assign skid_full = ~out_ready;
  assign take = m_axis_tvalid & m_axis_tready;
  assign accept = out_valid & out_ready;
  assign output_load = (accept | skid_full) & (~m_axis_tvalid | take);
  assign skid_load = accept & m_axis_tvalid & ~take;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      out_ready <= 1'b1;
      packet_sent <= 1'b0;
    end else begin
      m_axis_tvalid <= output_load | (m_axis_tvalid & ~take);
      out_ready <= skid_full ? take : ~skid_load;
      packet_sent <= take & m_axis_tlast;
    end
  end

  // Register the output beat
  xlat_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load | reset),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= skid_full ? skid_data_q : out_data;
  end

  // Clear the sideband in reset
  // The receiver may sample keep, last and user without valid, so they are never left unknown.
  always_ff @(posedge output_clock) begin
    if (reset) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else begin
      m_axis_tkeep <= skid_full ? skid_keep_q : out_keep;
      m_axis_tlast <= skid_full ? skid_last_q : out_last;
      m_axis_tuser <= skid_full ? skid_user_q : out_user;
    end
  end

  // Park a beat in the skid register
  xlat_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load | reset),
    .scan_en  (scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data_q <= out_data;
    skid_keep_q <= out_keep;
    skid_last_q <= out_last;
    skid_user_q <= out_user;
  end

endmodule
