// Header parser
module xlat_parser
  import xlat_pkg::*;
#(
  parameter int HEADER_WINDOW_BYTES = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bytes,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [2:0]   beat_index,
  input  logic [15:0]  beat_user,
  input  logic [6:0]   write_pointer,
  output logic         launch_valid,
  output logic [31:0]  launch_teid,
  output logic         record_valid,
  output record_t      record,
  input  logic         record_pop
);

  localparam int WINDOW_BEATS = (HEADER_WINDOW_BYTES + 31) / 32;
  localparam int INNER_OFFSET [8] = '{50, 54, 58, 62, 70, 74, 78, 82};

  typedef struct packed {
    reason_t          reason;
    logic             lookup_launched;
    logic [6:0]       strip_offset;
    logic [7:0]       traffic_class;
    logic [15:0]      payload_length;
    logic             l4_is_tcp;
    logic [7:0]       hop_limit;
    logic [31:0]      destination;
    logic [6:0]       fifo_base;
    logic [10:0]      user;
    logic [3:0][15:0] address_partial;
  } checked_t;

  logic [95:0]   window_beat0;
  logic [223:0]  window_beat1;
  logic [255:0]  window_beat2;
  logic          beat0_load;
  logic          beat1_load;
  logic          beat2_load;
  logic          beat0_clk;
  logic          beat1_clk;
  logic          beat2_clk;
  logic [1023:0] header;
  logic          outer_ipv4;
  logic          outer_ipv6;
  logic          ipv4_header_bad;
  logic          ipv6_header_bad;
  logic          ipv4_fragment;
  logic          ipv4_port_bad;
  logic          ipv6_port_bad;
  logic          ipv4_gtp_accepted;
  logic          ipv6_gtp_accepted;
  logic [7:0]    inner_select;
  logic [319:0]  inner;
  logic [6:0]    strip_offset;
  logic [15:0]   payload_length;
  logic [7:0]    next_header;
  logic [7:0]    hop_limit;
  logic          nat64_destination;
  logic [7:0]    packet_length;
  logic          truncated;
  reason_t       reason;
  logic [15:0]   address_word [16];
  logic [15:0]   address_pair [8];
  logic [15:0]   address_partial [4];
  logic [15:0]   address_final [2];
  logic          check_now;
  logic          check_clk;
  logic          window_waiting_q;
  logic          checked_valid_q;
  checked_t      checked_next;
  checked_t      checked_q;
  logic          launched_q;
  logic [6:0]    fifo_base_q;
  logic          launch_ipv4;
  logic          launch_ipv6;
  logic          record_push;
  record_t       record_next;
  record_t       oldest_q;
  record_t       newest_q;
  logic [1:0]    entry_valid_q;
  logic [1:0]    entry_load;
  logic [1:0]    entry_clk;

  function automatic logic [7:0] byte_at(input logic [1023:0] bytes, input int offset);
    return bytes[8 * offset +: 8];
  endfunction

  function automatic logic [15:0] word_at(input logic [1023:0] bytes, input int offset);
    return {bytes[8 * offset +: 8], bytes[8 * offset + 8 +: 8]};
  endfunction

  function automatic logic gtp_accepted(
    input logic [7:0] flags,
    input logic [7:0] message,
    input logic [7:0] extension,
    input logic [7:0] extension_length,
    input logic [7:0] end_of_one,
    input logic [7:0] end_of_two
  );
    logic plain;
    logic container;
    plain = flags[7:5] == 3'd1 && flags[4] && message == 8'd255;
    container = flags[2] && extension == 8'h85;
    return plain && (!flags[2] || (container && extension_length == 8'd1 && end_of_one == 8'd0)
                     || (container && extension_length == 8'd2 && end_of_two == 8'd0));
  endfunction

  function automatic logic [3:0] gtp_length(input logic [2:0] flags, input logic long_container);
    gtp_length[0] = flags == 3'b000;
    gtp_length[1] = !flags[2] && flags[1:0] != 2'b00;
    gtp_length[2] = flags[2] && !long_container;
    gtp_length[3] = flags[2] && long_container;
  endfunction

  // Wrap the carry out of bit 15 back into bit 0, as one's complement addition does
  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[14:0], majority[15]};
  endfunction

  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c, input logic [15:0] d);
    logic [31:0] first;
    first = carry_save(a, b, c);
    return carry_save(first[31:16], first[15:0], d);
  endfunction

  // Add with and without the end-around carry and pick by the carry out
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] carried;
    plain = {1'b0, a} + {1'b0, b};
    carried = a + b + 16'd1;
    return plain[16] ? carried : plain[15:0];
  endfunction

  // Check the window size
  always_ff @(posedge clk) begin
    assert (HEADER_WINDOW_BYTES == 128 || HEADER_WINDOW_BYTES == 144 || HEADER_WINDOW_BYTES == 160)
      else $error("HEADER_WINDOW_BYTES must be 128, 144 or 160");
  end

  // Fill the window
  // Beats 0 and 1 keep only the bytes that the checks read. The checks run while the
  // last beat they need is still in the ingress register, so beat 3 has no copy here.
  assign beat0_load = beat_valid && beat_first;
  assign beat1_load = beat_valid && beat_index == 3'd1;
  assign beat2_load = beat_valid && beat_index == 3'd2;

  xlat_clock_gate u_beat0_gate (
    .clk(clk),
    .enable(beat0_load || reset),
    .scan_en(scan_en),
    .gated_clk(beat0_clk)
  );

  xlat_clock_gate u_beat1_gate (
    .clk(clk),
    .enable(beat1_load || reset),
    .scan_en(scan_en),
    .gated_clk(beat1_clk)
  );

  xlat_clock_gate u_beat2_gate (
    .clk(clk),
    .enable(beat2_load || reset),
    .scan_en(scan_en),
    .gated_clk(beat2_clk)
  );

  always_ff @(posedge beat0_clk) begin
    window_beat0 <= beat_data[12 * 8 +: 96];
  end

  always_ff @(posedge beat1_clk) begin
    window_beat1 <= beat_data[4 * 8 +: 224];
  end

  always_ff @(posedge beat2_clk) begin
    window_beat2 <= beat_data;
  end

  // Assemble the header bytes
  // The beat in the ingress register takes its own place, and the places after it
  // read as zero, as bytes past the end of the packet must.
  assign check_now = beat_valid && (beat_index == 3'd3 || (beat_last && beat_index < 3'd3));

  always_comb begin
    header = '0;
    header[12 * 8 +: 96] = beat_first ? beat_data[12 * 8 +: 96] : window_beat0;
    header[36 * 8 +: 224] = beat_index == 3'd1 ? beat_data[4 * 8 +: 224] : beat_index > 3'd1 ? window_beat1 : '0;
    header[64 * 8 +: 256] = beat_index == 3'd2 ? beat_data : beat_index > 3'd2 ? window_beat2 : '0;
    header[96 * 8 +: 256] = beat_index == 3'd3 ? beat_data : '0;
  end

  // Check the outer headers
  assign outer_ipv4 = word_at(header, 12) == 16'h0800;
  assign outer_ipv6 = word_at(header, 12) == 16'h86DD;
  assign ipv4_header_bad = byte_at(header, 14) != 8'h45 || byte_at(header, 23) != 8'd17;
  assign ipv6_header_bad = header[14 * 8 + 4 +: 4] != 4'd6 || byte_at(header, 20) != 8'd17;
  assign ipv4_fragment = (word_at(header, 20) & 16'h3FFF) != '0;
  assign ipv4_port_bad = word_at(header, 36) != GTPU_PORT;
  assign ipv6_port_bad = word_at(header, 56) != GTPU_PORT;

  // Check the GTP-U header
  assign ipv4_gtp_accepted = gtp_accepted(byte_at(header, 42), byte_at(header, 43), byte_at(header, 53), byte_at(header, 54),
                                          byte_at(header, 57), byte_at(header, 61));
  assign ipv6_gtp_accepted = gtp_accepted(byte_at(header, 62), byte_at(header, 63), byte_at(header, 73), byte_at(header, 74),
                                          byte_at(header, 77), byte_at(header, 81));

  // Select the inner offset from the length fields alone
  // A packet whose GTP-U header fails never reaches the inner checks, so the full
  // header check stays off the path through the offset multiplexer.
  assign inner_select = {gtp_length(header[62 * 8 +: 3], header[74 * 8 + 1]) & {4{outer_ipv6}},
                         gtp_length(header[42 * 8 +: 3], header[54 * 8 + 1]) & {4{outer_ipv4}}};

  // Extract the inner header
  always_comb begin
    inner = '0;
    strip_offset = '0;
    for (int format = 0; format < 8; format++) begin
      inner = inner | (header[8 * INNER_OFFSET[format] +: 320] & {320{inner_select[format]}});
      strip_offset = strip_offset | (7'(INNER_OFFSET[format] + 40) & {7{inner_select[format]}});
    end
  end

  assign payload_length = {inner[39:32], inner[47:40]};
  assign next_header = inner[55:48];
  assign hop_limit = inner[63:56];
  assign nat64_destination = {inner[199:192], inner[207:200], inner[215:208], inner[223:216]} == 32'h0064FF9B
                             && inner[287:224] == '0;

  // Find where the packet ends
  assign packet_length = {beat_index[1:0], 5'd0} + 8'(beat_bytes);
  assign truncated = beat_last && packet_length < {1'b0, strip_offset};

  // Pick the first failing check
  always_comb begin
    if (!outer_ipv4 && !outer_ipv6) begin
      reason = REASON_ETHERTYPE;
    end else if (outer_ipv4 ? ipv4_header_bad : ipv6_header_bad) begin
      reason = REASON_OUTER_IP;
    end else if (outer_ipv4 && ipv4_fragment) begin
      reason = REASON_OUTER_FRAGMENT;
    end else if (outer_ipv4 ? ipv4_port_bad : ipv6_port_bad) begin
      reason = REASON_UDP_PORT;
    end else if (outer_ipv4 ? !ipv4_gtp_accepted : !ipv6_gtp_accepted) begin
      reason = REASON_GTP_HEADER;
    end else if (truncated) begin
      reason = REASON_TRUNCATED;
    end else if (inner[7:4] != 4'd6) begin
      reason = REASON_INNER_VERSION;
    end else if (!nat64_destination) begin
      reason = REASON_INNER_DESTINATION;
    end else if (next_header != 8'd6 && next_header != 8'd17) begin
      reason = REASON_INNER_NEXT_HEADER;
    end else if (hop_limit < 8'd2) begin
      reason = REASON_HOP_LIMIT;
    end else if (payload_length < (next_header == 8'd6 ? 16'd20 : 16'd8)) begin
      reason = REASON_PAYLOAD_LENGTH;
    end else begin
      reason = REASON_NONE;
    end
  end

  // Reduce the sixteen address words to four
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      address_word[word] = {inner[8 * (8 + 2 * word) +: 8], inner[8 * (9 + 2 * word) +: 8]};
    end
    for (int group = 0; group < 4; group++) begin
      {address_pair[2 * group], address_pair[2 * group + 1]} = compress(address_word[4 * group], address_word[4 * group + 1],
                                                                        address_word[4 * group + 2], address_word[4 * group + 3]);
    end
    {address_partial[0], address_partial[1]} = compress(address_pair[0], address_pair[1], address_pair[2], address_pair[3]);
    {address_partial[2], address_partial[3]} = compress(address_pair[4], address_pair[5], address_pair[6], address_pair[7]);
  end

  always_comb begin
    checked_next.reason = reason;
    checked_next.lookup_launched = launch_valid || (launched_q && !beat_first);
    checked_next.strip_offset = strip_offset;
    checked_next.traffic_class = {inner[3:0], inner[15:12]};
    checked_next.payload_length = payload_length;
    checked_next.l4_is_tcp = next_header == 8'd6;
    checked_next.hop_limit = hop_limit;
    checked_next.destination = {inner[295:288], inner[303:296], inner[311:304], inner[319:312]};
    checked_next.fifo_base = beat_first ? write_pointer : fifo_base_q;
    checked_next.user = beat_user[10:0];
    checked_next.address_partial = {address_partial[3], address_partial[2], address_partial[1], address_partial[0]};
  end

  // Track the packet
  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      fifo_base_q <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launched_q <= 1'b0;
    end else if (beat_valid && beat_first) begin
      launched_q <= 1'b0;
    end else if (launch_valid) begin
      launched_q <= 1'b1;
    end
  end

  // Register the checks
  xlat_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_now || reset),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    checked_q <= checked_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid_q <= 1'b0;
    end else begin
      if (check_now) begin
        checked_valid_q <= 1'b1;
      end else if (record_push) begin
        checked_valid_q <= 1'b0;
      end
    end
  end

  // Finish the address sum
  always_comb begin
    {address_final[0], address_final[1]} = compress(checked_q.address_partial[0], checked_q.address_partial[1],
                                                    checked_q.address_partial[2], checked_q.address_partial[3]);
  end

  // Hold the record until the window is complete
  // Only a window longer than four beats waits, for beat 4 or the end of the packet.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_waiting_q <= 1'b0;
    end else if (check_now) begin
      window_waiting_q <= WINDOW_BEATS > 4 && !beat_last;
    end else if (beat_valid && beat_index == 3'd4) begin
      window_waiting_q <= 1'b0;
    end
  end

  // Form the record
  assign record_push = checked_valid_q && !window_waiting_q;

  always_comb begin
    record_next.reason = checked_q.reason;
    record_next.lookup_launched = checked_q.lookup_launched;
    record_next.strip_offset = checked_q.strip_offset;
    record_next.traffic_class = checked_q.traffic_class;
    record_next.payload_length = checked_q.payload_length;
    record_next.l4_is_tcp = checked_q.l4_is_tcp;
    record_next.hop_limit = checked_q.hop_limit;
    record_next.destination = checked_q.destination;
    record_next.address_sum = ones_add(address_final[0], address_final[1]);
    record_next.fifo_base = checked_q.fifo_base;
    record_next.user = checked_q.user;
  end

  // Queue records oldest first
  assign entry_load[0] = (record_push && (!entry_valid_q[0] || (record_pop && !entry_valid_q[1])))
                         || (record_pop && entry_valid_q[1]);
  assign entry_load[1] = record_push && entry_valid_q[0] && record_pop == entry_valid_q[1];

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    xlat_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry] || reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    oldest_q <= record_pop && entry_valid_q[1] ? newest_q : record_next;
  end

  always_ff @(posedge entry_clk[1]) begin
    newest_q <= record_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 2'b00;
    end else begin
      // Test the events apart, the one that wins last
      // The two never coincide, and the equivalence reference writes such an else-if pair as a
      // choice with an x default.
      if (record_pop && !record_push)
        entry_valid_q <= {1'b0, entry_valid_q[1]};
      if (record_push && !record_pop)
        entry_valid_q <= {entry_valid_q[0], 1'b1};
    end
  end

  assign record_valid = entry_valid_q[0];
  assign record = oldest_q;

  // Arm the checks once a reset has acted
  // A random two-state start draws four-state variables only, so this bit keeps its start value and
  // holds the checks off until the domain's reset has cleared the state. Only the checks read it, and
  // synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Check the queue
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(record_push && !record_pop && entry_valid_q[1]))
        else $error("record queue overflow");
      assert (!(record_pop && !entry_valid_q[0]))
        else $error("record popped from an empty queue");
      assert (!(check_now && checked_valid_q && !record_push))
        else $error("packet checked before the previous record was taken");
    end
  end

  // Launch the lookup on the beat holding the TEID
  assign launch_ipv4 = {window_beat0[7:0], window_beat0[15:8]} == 16'h0800;
  assign launch_ipv6 = {window_beat0[7:0], window_beat0[15:8]} == 16'h86DD;
  assign launch_valid = beat_valid && ((launch_ipv4 && beat_index == 3'd1) || (launch_ipv6 && beat_index == 3'd2));
  assign launch_teid = launch_ipv4 ? {beat_data[14 * 8 +: 8], beat_data[15 * 8 +: 8], beat_data[16 * 8 +: 8], beat_data[17 * 8 +: 8]}
                                  : {beat_data[2 * 8 +: 8], beat_data[3 * 8 +: 8], beat_data[4 * 8 +: 8], beat_data[5 * 8 +: 8]};

endmodule
