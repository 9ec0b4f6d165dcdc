// Reachable waits of the head builder
module decide_reach #(
  parameter bit PENDING = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic record_valid,
  input  logic lookup_launched,
  input  logic decided_q,
  input  logic hit_pending_q,
  input  logic hit_valid
);

  logic armed = 1'b0;

  // Arm once a reset has acted
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  // Claim that the wait never happens
  // The proof must refute this claim with a trace, which shows that the invariant's premise is reached
  // with the hit in this cycle (PENDING 0) or stored from an earlier one (PENDING 1).
  always_comb begin
    if (armed && !reset)
      assert (!(record_valid && !decided_q && lookup_launched && (PENDING ? hit_pending_q && !hit_valid : hit_valid)));
  end

endmodule

bind xlat_head_builder decide_reach #(.PENDING(`REACH_PENDING)) u_decide_reach (
  .clk            (clk),
  .reset          (reset),
  .record_valid   (record_valid),
  .lookup_launched(record.lookup_launched),
  .decided_q      (decided_q),
  .hit_pending_q  (hit_pending_q),
  .hit_valid      (hit_valid)
);
