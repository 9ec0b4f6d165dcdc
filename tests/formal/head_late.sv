// Late results of the head builder
module head_late (
  input  logic clk,
  input  logic reset,
  input  logic decided_q,
  input  logic lookup_launched,
  input  logic result_pending_q,
  input  logic result_valid
);

  logic armed = 1'b0;

  // Arm once a reset has acted
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  // Claim that a decided record with a launched lookup always has its result
  // The proof must refute this claim with a trace. A record that meets its hit is decided two cycles
  // before its result arrives, and only the lookup_launched term of build holds it for that cycle.
  always_comb begin
    if (armed && !reset)
      assert (!(decided_q && lookup_launched) || result_pending_q || result_valid);
  end

endmodule

bind xlat_head_builder head_late u_head_late (
  .clk             (clk),
  .reset           (reset),
  .decided_q       (decided_q),
  .lookup_launched (record.lookup_launched),
  .result_pending_q(result_pending_q),
  .result_valid    (result_valid)
);
