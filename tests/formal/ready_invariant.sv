// Ready invariant of the patch
module ready_invariant (
  input  logic clk,
  input  logic reset,
  input  logic stripped_valid,
  input  logic head_valid
);

  logic armed = 1'b0;

  // Arm once a reset has acted
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  // Check that a stripped beat always finds its head
  always_comb begin
    if (armed && !reset)
      assert (!stripped_valid || head_valid);
  end

endmodule

bind xlat_patch ready_invariant u_ready_invariant (
  .clk           (clk),
  .reset         (reset),
  .stripped_valid(stripped_valid),
  .head_valid    (head_valid)
);
