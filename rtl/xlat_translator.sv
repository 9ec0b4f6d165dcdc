// IPv6 to IPv4 header translator
module xlat_translator
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         build_valid,
  input  logic         build_exception,
  input  record_t      build_record,
  input  context_t     build_context,
  input  logic [15:0]  build_identification,
  output logic         header_valid,
  output logic [159:0] ipv4_header,
  output logic [15:0]  l4_delta,
  output logic         l4_is_tcp
);

  typedef struct packed {
    logic [7:0]  traffic_class;
    logic [15:0] total_length;
    logic [15:0] identification;
    logic        dont_fragment;
    logic [7:0]  time_to_live;
    logic        l4_is_tcp;
    logic [31:0] source;
    logic [31:0] destination;
  } fields_t;

  logic        translate;
  fields_t     fields;
  logic [15:0] header_word [10];
  logic [31:0] header_left;
  logic [31:0] header_right;
  logic [31:0] header_reduced;
  logic [31:0] header_partial;
  logic [31:0] delta_left;
  logic [31:0] delta_partial;
  logic        sum_clk;
  fields_t     fields_q;
  logic [31:0] header_partial_q;
  logic [31:0] delta_partial_q;
  logic        sum_valid_q;
  logic        sum_translate_q;
  logic        header_clk;
  fields_t     header_fields_q;
  logic [15:0] checksum_q;
  logic [15:0] l4_delta_q;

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

  // Form the header fields
  assign translate = build_valid && !build_exception;

  always_comb begin
    fields.traffic_class = build_record.traffic_class;
    fields.total_length = build_record.payload_length + 16'd20;
    fields.identification = build_identification;
    fields.dont_fragment = build_record.payload_length > 16'd1240;
    fields.time_to_live = build_record.hop_limit - 8'd1;
    fields.l4_is_tcp = build_record.l4_is_tcp;
    fields.source = build_context.source;
    fields.destination = build_record.destination;
  end

  // Sum the header words, checksum taken as zero
  always_comb begin
    header_word[0] = {8'h45, fields.traffic_class};
    header_word[1] = fields.total_length;
    header_word[2] = fields.identification;
    header_word[3] = {1'b0, fields.dont_fragment, 14'd0};
    header_word[4] = {fields.time_to_live, fields.l4_is_tcp ? 8'd6 : 8'd17};
    header_word[6] = fields.source[31:16];
    header_word[7] = fields.source[15:0];
    header_word[8] = fields.destination[31:16];
    header_word[9] = fields.destination[15:0];
    header_left = compress(header_word[0], header_word[2], header_word[3], header_word[6]);
    header_right = compress(header_word[7], header_word[8], header_word[9], header_word[4]);
    header_reduced = compress(header_left[31:16], header_left[15:0], header_right[31:16], header_right[15:0]);
    header_partial = carry_save(header_reduced[31:16], header_reduced[15:0], header_word[1]);
  end

  // Sum the L4 checksum delta
  // Adding the complement of the IPv6 address sum takes it out of the checksum.
  always_comb begin
    delta_left = compress(~build_record.address_sum, header_word[6], header_word[7], header_word[8]);
    delta_partial = carry_save(delta_left[31:16], delta_left[15:0], header_word[9]);
  end

  // Register the fields and partial sums
  xlat_clock_gate u_sum_gate (
    .clk(clk),
    .enable(translate || reset),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    fields_q <= fields;
    header_partial_q <= header_partial;
    delta_partial_q <= delta_partial;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid_q <= 1'b0;
      sum_translate_q <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      sum_valid_q <= build_valid;
      sum_translate_q <= translate;
      header_valid <= sum_valid_q;
    end
  end

  // Finish the checksum and delta
  xlat_clock_gate u_header_gate (
    .clk(clk),
    .enable(sum_translate_q || reset),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_fields_q <= fields_q;
    checksum_q <= ~ones_add(header_partial_q[31:16], header_partial_q[15:0]);
    l4_delta_q <= ones_add(delta_partial_q[31:16], delta_partial_q[15:0]);
  end

  // Lay out the header, byte 0 in the lowest bits
  assign ipv4_header = {
    header_fields_q.destination[7:0],
    header_fields_q.destination[15:8],
    header_fields_q.destination[23:16],
    header_fields_q.destination[31:24],
    header_fields_q.source[7:0],
    header_fields_q.source[15:8],
    header_fields_q.source[23:16],
    header_fields_q.source[31:24],
    checksum_q[7:0],
    checksum_q[15:8],
    header_fields_q.l4_is_tcp ? 8'd6 : 8'd17,
    header_fields_q.time_to_live,
    8'h00,
    {1'b0, header_fields_q.dont_fragment, 6'd0},
    header_fields_q.identification[7:0],
    header_fields_q.identification[15:8],
    header_fields_q.total_length[7:0],
    header_fields_q.total_length[15:8],
    header_fields_q.traffic_class,
    8'h45
  };
  assign l4_delta = l4_delta_q;
  assign l4_is_tcp = header_fields_q.l4_is_tcp;

endmodule
