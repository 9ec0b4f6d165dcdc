// Drop invariant of the strip aligner
module drop_invariant (
  input  logic       clk,
  input  logic       reset,
  input  logic       older_valid,
  input  logic       older_first,
  input  logic       older_last,
  input  logic [5:0] older_bytes,
  input  logic [5:0] shift
);

  logic armed = 1'b0;

  // Arm once a reset has acted
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  // Check that a shifted packet never ends within its first read beat's shift
  always_comb begin
    if (armed && !reset)
      assert (!(older_valid && older_first && older_last && shift != 6'd0) || older_bytes > shift);
  end

endmodule

bind xlat_strip_aligner drop_invariant u_drop_invariant (
  .clk        (clk),
  .reset      (reset),
  .older_valid(older_valid_q),
  .older_first(older_first_q),
  .older_last (older_last_q),
  .older_bytes(older_bytes_q),
  .shift      (shift)
);
