// Reset synchronizer
module xlat_reset_sync (
  input  logic clk,
  input  logic port_reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Sample the port reset
  always_ff @(posedge clk) begin
    stage1_q <= port_reset_n;
    stage2_q <= stage1_q;
  end

  // Bypass the flops in test
  assign reset = scan_mode ? ~port_reset_n : ~stage2_q;

endmodule
