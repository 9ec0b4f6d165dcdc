// Strip aligner
module xlat_strip_aligner
  import xlat_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              descriptor_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  strip_descriptor_t descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]        write_pointer,
  output logic [6:0]        release_pointer,
  output logic              read,
  output logic [5:0]        read_address,
  input  logic [255:0]      read_data,
  input  logic              read_last,
  input  logic [5:0]        read_bytes,
  output logic              stripped_valid,
  input  logic              stripped_ready,
  output logic [255:0]      stripped_data,
  output logic [5:0]        stripped_bytes,
  output logic              stripped_last,
  output logic [1:0]        stripped_beat
);

  localparam int QUEUE_DEPTH = HEAD_QUEUE_DEPTH - 1;
  localparam int QUEUE_LAST = QUEUE_DEPTH - 1;

  logic         front_valid_q;
  logic [1:0]   front_skip_q;
  logic [4:0]   front_shift_q;
  logic [1:0]   queue_skip_q [QUEUE_DEPTH];
  logic [4:0]   queue_shift_q [QUEUE_DEPTH];
  logic [2:0]   queue_head_q;
  logic [2:0]   queue_tail_q;
  logic [2:0]   queue_count_q;
  logic         queue_filled;
  logic [1:0]   queue_front_skip;
  logic [4:0]   queue_front_shift;
  logic         pending_valid;
  logic [1:0]   pending_skip;
  logic [4:0]   pending_shift;
  logic         take_descriptor;
  logic         front_load;
  logic         enqueue;
  logic         dequeue;

  logic         open_q;
  logic [6:0]   read_pointer_q;
  logic [4:0]   packet_shift_q;
  logic         reading;
  logic         starting;
  logic [1:0]   skip_term;
  logic [6:0]   candidate [4];
  logic [6:0]   target;
  logic [6:0]   written_after [5];
  logic [6:0]   written_after_target [4];
  logic [6:0]   written_count_q;
  logic         target_written;

  logic         ram_valid_q;
  logic         ram_first_q;
  logic         ram_free;

  logic         newer_valid_q;
  logic [255:0] newer_data_q;
  logic         newer_last_q;
  logic [5:0]   newer_bytes_q;
  logic         newer_first_q;
  logic [4:0]   newer_shift_q;
  logic         newer_load;
  logic         newer_clock;

  logic         older_valid_q;
  logic [255:0] older_data_q;
  logic         older_last_q;
  logic [5:0]   older_bytes_q;
  logic         older_first_q;
  logic [4:0]   older_shift_q;
  logic         older_load;
  logic         older_clock;

  logic [5:0]   shift;
  logic         use_newer;
  logic         drop;
  logic         formable;
  logic         output_free;
  logic         consume;
  logic         emit;
  logic [255:0] shifted_data;
  logic [5:0]   newer_part;
  logic [5:0]   form_bytes;
  logic         form_last;
  logic [1:0]   beat_count_q;
  logic         stripped_clock;

  // Hold the oldest descriptor in front
  // The front entry has a register of its own so that the read address does not wait for the
  // queue's multiplexer, and a descriptor that arrives to an empty queue is read at once.
  assign pending_valid = front_valid_q | descriptor_valid;
  assign pending_skip = front_valid_q ? front_skip_q : descriptor.skip_beats;
  assign pending_shift = front_valid_q ? front_shift_q : descriptor.shift_bytes;

  // Queue the later descriptors
  assign take_descriptor = read & starting;
  assign queue_filled = queue_count_q != 3'd0;
  assign front_load = front_valid_q ? take_descriptor & (queue_filled | descriptor_valid) : descriptor_valid & ~take_descriptor;
  assign enqueue = descriptor_valid & front_valid_q & (queue_filled | ~take_descriptor);
  assign dequeue = take_descriptor & front_valid_q & queue_filled;

  // Read the queue head within the five entries
  // The head index never passes 4, so bit 2 alone selects the last entry, and no read of 5 to 7
  // leaves the array to give x.
  assign queue_front_skip = queue_head_q[2] ? queue_skip_q[QUEUE_LAST] : queue_skip_q[queue_head_q[1:0]];
  assign queue_front_shift = queue_head_q[2] ? queue_shift_q[QUEUE_LAST] : queue_shift_q[queue_head_q[1:0]];

  always_ff @(posedge clk) begin
    if (front_load) begin
      front_skip_q <= queue_filled ? queue_front_skip : descriptor.skip_beats;
      front_shift_q <= queue_filled ? queue_front_shift : descriptor.shift_bytes;
    end
    if (enqueue) begin
      queue_skip_q[queue_tail_q] <= descriptor.skip_beats;
      queue_shift_q[queue_tail_q] <= descriptor.shift_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid_q <= 1'b0;
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      front_valid_q <= front_load | (front_valid_q & ~take_descriptor);
      if (enqueue)
        queue_tail_q <= queue_tail_q == 3'(QUEUE_LAST) ? 3'd0 : queue_tail_q + 3'd1;
      if (dequeue)
        queue_head_q <= queue_head_q == 3'(QUEUE_LAST) ? 3'd0 : queue_head_q + 3'd1;
      queue_count_q <= queue_count_q + {2'd0, enqueue} - {2'd0, dequeue};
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

  // Check overflow
  always_ff @(posedge clk) begin
    if (!reset && checks_armed)
      assert (!(enqueue && !dequeue && queue_count_q == 3'(QUEUE_DEPTH)));
  end

  // Choose the next beat to read
  // A packet is read until the register files show its last flag, and the next packet starts in
  // that cycle at the read pointer plus its skip, since every packet is read to its end.
  assign reading = open_q & ~read_last;
  assign starting = ~reading & pending_valid;
  assign skip_term = starting ? pending_skip : 2'd0;

  // Precompute the start addresses
  always_comb begin
    for (int step = 0; step < 4; step++)
      candidate[step] = read_pointer_q + 7'(step);
  end

  assign target = candidate[skip_term];
  assign target_written = written_count_q > {5'd0, skip_term};

  assign read = (reading | starting) & target_written & ram_free;
  assign read_address = target[5:0];
  assign release_pointer = read_pointer_q;

  // Count written beats one write late
  // The count is registered from the previous write pointer so that the read decision starts at
  // a flip-flop. Reads then trail writes by one more cycle, which shows only after a pause.
  always_comb begin
    for (int step = 0; step < 5; step++)
      written_after[step] = write_pointer - read_pointer_q - 7'(step);
  end

  // Index the counts past a read target by the skip alone
  // A 3-bit index of skip plus one into five entries would read past the end and give x.
  always_comb begin
    for (int step = 0; step < 4; step++)
      written_after_target[step] = written_after[step + 1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      read_pointer_q <= '0;
      written_count_q <= '0;
      ram_valid_q <= 1'b0;
    end else begin
      if (read) begin
        open_q <= 1'b1;
        read_pointer_q <= target + 7'd1;
      end
      written_count_q <= read ? written_after_target[skip_term] : written_after[0];
      ram_valid_q <= read | (ram_valid_q & ~newer_load);
    end
  end

  // Tag the beat in the register files
  always_ff @(posedge clk) begin
    if (take_descriptor)
      packet_shift_q <= pending_shift;
    if (read)
      ram_first_q <= starting;
  end

  // Move read beats along
  assign ram_free = ~ram_valid_q | newer_load;
  assign older_load = newer_valid_q & (~older_valid_q | consume);
  assign newer_load = ram_valid_q & (~newer_valid_q | older_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      newer_valid_q <= 1'b0;
      older_valid_q <= 1'b0;
    end else begin
      newer_valid_q <= newer_load | (newer_valid_q & ~older_load);
      older_valid_q <= older_load | (older_valid_q & ~consume);
    end
  end

  // Register the read beat
  xlat_clock_gate u_newer_gate (
    .clk      (clk),
    .enable   (newer_load | reset),
    .scan_en  (scan_en),
    .gated_clk(newer_clock)
  );

  always_ff @(posedge newer_clock) begin
    newer_data_q <= read_data;
    newer_last_q <= read_last;
    newer_bytes_q <= read_bytes;
    newer_first_q <= ram_first_q;
    newer_shift_q <= packet_shift_q;
  end

  // Keep the previous read beat
  xlat_clock_gate u_older_gate (
    .clk      (clk),
    .enable   (older_load | reset),
    .scan_en  (scan_en),
    .gated_clk(older_clock)
  );

  always_ff @(posedge older_clock) begin
    older_data_q <= newer_data_q;
    older_last_q <= newer_last_q;
    older_bytes_q <= newer_bytes_q;
    older_first_q <= newer_first_q;
    older_shift_q <= newer_shift_q;
  end

  // Decide what the older beat gives
  // A last beat with no more bytes than the shift went whole into the previous stripped beat,
  // which was marked last, so it leaves without a stripped beat of its own.
  assign shift = {1'b0, older_shift_q};
  assign use_newer = (shift != 6'd0) & ~older_last_q;
  assign drop = (shift != 6'd0) & older_last_q & ~older_first_q & (older_bytes_q <= shift);
  assign formable = older_valid_q & (~use_newer | newer_valid_q);
  assign output_free = ~stripped_valid | stripped_ready;
  assign consume = formable & (drop | output_free);
  assign emit = consume & ~drop;

  // Shift the two beats
  assign shifted_data = 256'({newer_data_q & {256{use_newer}}, older_data_q} >> {shift, 3'b000});

  // Count stripped bytes
  assign newer_part = (newer_last_q && newer_bytes_q < shift) ? newer_bytes_q : shift;
  assign form_bytes = use_newer ? 6'd32 - shift + newer_part : older_bytes_q - shift;
  assign form_last = use_newer ? newer_last_q & (newer_bytes_q <= shift) : older_last_q;

  // Register the stripped beat
  xlat_clock_gate u_stripped_gate (
    .clk      (clk),
    .enable   (emit | reset),
    .scan_en  (scan_en),
    .gated_clk(stripped_clock)
  );

  always_ff @(posedge stripped_clock) begin
    stripped_data <= shifted_data;
    stripped_bytes <= form_bytes;
    stripped_last <= form_last;
    stripped_beat <= beat_count_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stripped_valid <= 1'b0;
      beat_count_q <= 2'd0;
    end else begin
      stripped_valid <= emit | (stripped_valid & ~stripped_ready);
      if (emit)
        beat_count_q <= form_last ? 2'd0 : (beat_count_q == 2'd2 ? 2'd2 : beat_count_q + 2'd1);
    end
  end

endmodule
