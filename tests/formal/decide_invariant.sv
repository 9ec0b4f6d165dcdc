// Decide invariant of the head builder
module decide_invariant (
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

  // Check that a waiting record with a launched lookup has its hit
  always_comb begin
    if (armed)
      assert (!(record_valid && !decided_q && lookup_launched) || hit_pending_q || hit_valid);
  end

endmodule

bind xlat_head_builder decide_invariant u_decide_invariant (
  .clk            (clk),
  .reset          (reset),
  .record_valid   (record_valid),
  .lookup_launched(record.lookup_launched),
  .decided_q      (decided_q),
  .hit_pending_q  (hit_pending_q),
  .hit_valid      (hit_valid)
);
