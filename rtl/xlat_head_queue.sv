// Head queue and credits
module xlat_head_queue
  import xlat_pkg::*;
(
  input  logic  clk,
  input  logic  reset,
  input  logic  scan_en,
  input  logic  head_write,
  input  head_t head_in,
  input  logic  credit_take,
  input  logic  credit_return,
  output logic  credit_available,
  output logic  patch_valid,
  output head_t patch_head,
  input  logic  patch_advance,
  output logic  insert_valid,
  output head_t insert_head,
  input  logic  insert_pop
);

  localparam int INDEX_LAST = HEAD_QUEUE_DEPTH - 1;

  head_t      entries [8];
  logic [2:0] write_index_q;
  logic [2:0] patch_index_q;
  logic [2:0] insert_index_q;
  logic [2:0] patch_count_q;
  logic [2:0] insert_count_q;
  logic [2:0] credit_count_q;
  logic [2:0] credit_count_next;

  // Store heads
  for (genvar index = 0; index < HEAD_QUEUE_DEPTH; index++) begin : g_entry
    logic  entry_clock;
    head_t entry_q;

    xlat_clock_gate u_gate (
      .clk      (clk),
      .enable   ((head_write & (write_index_q == 3'(index))) | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry_q <= head_in;

    assign entries[index] = entry_q;
  end

  // Repeat the last two entries at the spare indices
  // The pointers never pass entry 5, but a 3-bit read of six entries gives x at 6 and 7. Those reads
  // return entries 4 and 5 instead, which is also the smallest multiplexer.
  assign entries[6] = entries[4];
  assign entries[7] = entries[5];

  // Present the patch and insert heads
  assign patch_head = entries[patch_index_q];
  assign insert_head = entries[insert_index_q];
  assign patch_valid = patch_count_q != 3'd0;
  assign insert_valid = insert_count_q != 3'd0;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index_q <= '0;
      patch_index_q <= '0;
      insert_index_q <= '0;
      patch_count_q <= '0;
      insert_count_q <= '0;
    end else begin
      if (head_write)
        write_index_q <= write_index_q == 3'(INDEX_LAST) ? 3'd0 : write_index_q + 3'd1;
      if (patch_advance)
        patch_index_q <= patch_index_q == 3'(INDEX_LAST) ? 3'd0 : patch_index_q + 3'd1;
      if (insert_pop)
        insert_index_q <= insert_index_q == 3'(INDEX_LAST) ? 3'd0 : insert_index_q + 3'd1;
      patch_count_q <= patch_count_q + {2'd0, head_write} - {2'd0, patch_advance};
      insert_count_q <= insert_count_q + {2'd0, head_write} - {2'd0, insert_pop};
    end
  end

  // Count credits in use
  // The flag counts a take in this cycle, so it is valid for the ingress one cycle ahead.
  assign credit_count_next = credit_count_q + {2'd0, credit_take} - {2'd0, credit_return};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count_q <= '0;
      credit_available <= 1'b1;
    end else begin
      credit_count_q <= credit_count_next;
      credit_available <= credit_count_next < 3'(HEAD_QUEUE_DEPTH);
    end
  end

  // Arm the checks once a reset has acted
  // A random two-state start draws four-state variables only, so this bit keeps its start value and
  // holds the checks off until the domain's reset has cleared the state. Only the checks read it, and
  // synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Check overflow and underflow
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(head_write && !insert_pop && insert_count_q == 3'(HEAD_QUEUE_DEPTH)));
      assert (!(credit_take && !credit_return && credit_count_q == 3'(HEAD_QUEUE_DEPTH)));
      assert (!(patch_advance && patch_count_q == 3'd0));
      assert (!(insert_pop && insert_count_q == 3'd0));
    end
  end

endmodule
