// Table response invariant of the register file
module table_invariant (
  input  logic clk,
  input  logic reset,
  input  logic table_response_valid,
  input  logic waiting
);

  logic armed = 1'b0;

  // Arm once a reset has acted
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  // Check that a table response comes only while the access waits for it
  always_comb begin
    if (armed && !reset)
      assert (!table_response_valid || waiting);
  end

endmodule

bind xlat_register_file table_invariant u_table_invariant (
  .clk                 (clk),
  .reset               (reset),
  .table_response_valid(table_response_valid),
  .waiting             (state_q == STATE_TABLE_WAIT)
);
