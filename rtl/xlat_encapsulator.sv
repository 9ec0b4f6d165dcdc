// Outer header encapsulator
module xlat_encapsulator
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         build_valid,
  input  logic         build_exception,
  input  logic [15:0]  build_user,
  input  record_t      build_record,
  input  context_t     build_context,
  input  logic [511:0] build_template,
  output logic         template_valid,
  output head_t        head_partial
);

  logic         translate;
  logic [3:0]   offset_words;
  logic [159:0] outer_header;
  logic [15:0]  span;
  logic [7:0]   type_of_service;
  logic [15:0]  total_length;
  logic [15:0]  outer_word [10];
  logic [31:0]  outer_left;
  logic [31:0]  outer_right;
  logic [31:0]  outer_reduced;
  logic [31:0]  checksum_partial;
  logic         extract_clk;
  logic [511:0] template_q;
  logic [3:0]   offset_words_q;
  logic [7:0]   type_of_service_q;
  logic [15:0]  total_length_q;
  logic [15:0]  udp_length_q;
  logic [15:0]  gtp_length_q;
  logic [31:0]  teid_q;
  logic [31:0]  checksum_partial_q;
  logic         extract_valid_q;
  logic         extract_translate_q;
  logic         extract_exception_q;
  logic [15:0]  extract_user_q;
  logic [6:0]   extract_length_q;
  logic [15:0]  checksum;
  logic [287:0] patch;
  logic [287:0] patch_mask;
  logic [511:0] patched;
  logic         patch_clk;
  logic [511:0] template_bytes_q;
  logic         exception_q;
  logic [15:0]  user_q;
  logic [6:0]   template_length_q;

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

  function automatic logic [15:0] swap16(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [31:0] swap32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Extract the outer IPv4 header
  // The offset is even, so it moves the template in steps of two bytes.
  assign translate = build_valid && !build_exception;
  assign offset_words = build_context.ipv4_offset[4:1];
  assign outer_header = 160'(build_template >> {offset_words, 4'd0});

  // Compute the lengths
  assign span = 16'(build_context.template_length) - 16'({offset_words, 1'b0});
  assign total_length = build_record.payload_length + span + 16'd20;

  // Sum the patched header words, checksum taken as zero
  assign type_of_service = {build_context.dscp, outer_header[9:8]};

  always_comb begin
    for (int word = 0; word < 10; word++) begin
      outer_word[word] = {outer_header[16 * word +: 8], outer_header[16 * word + 8 +: 8]};
    end
    outer_word[0] = {outer_header[7:0], type_of_service};
    outer_left = compress(outer_word[0], outer_word[2], outer_word[3], outer_word[4]);
    outer_right = compress(outer_word[6], outer_word[7], outer_word[8], outer_word[9]);
    outer_reduced = compress(outer_left[31:16], outer_left[15:0], outer_right[31:16], outer_right[15:0]);
    checksum_partial = carry_save(outer_reduced[31:16], outer_reduced[15:0], total_length);
  end

  // Register the template and fields
  xlat_clock_gate u_extract_gate (
    .clk(clk),
    .enable(translate || reset),
    .scan_en(scan_en),
    .gated_clk(extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    template_q <= build_template;
    offset_words_q <= offset_words;
    type_of_service_q <= type_of_service;
    total_length_q <= total_length;
    udp_length_q <= build_record.payload_length + span;
    gtp_length_q <= build_record.payload_length + span - 16'd16;
    teid_q <= build_context.new_teid;
    checksum_partial_q <= checksum_partial;
  end

  always_ff @(posedge clk) begin
    if (build_valid) begin
      extract_exception_q <= build_exception;
      extract_user_q <= build_user;
      extract_length_q <= build_exception ? 7'd0 : build_context.template_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      extract_valid_q <= 1'b0;
      extract_translate_q <= 1'b0;
      template_valid <= 1'b0;
    end else begin
      extract_valid_q <= build_valid;
      extract_translate_q <= translate;
      template_valid <= extract_valid_q;
    end
  end

  // Finish the checksum
  assign checksum = ~ones_add(checksum_partial_q[31:16], checksum_partial_q[15:0]);

  // Lay out the patched fields from the header start
  always_comb begin
    patch = '0;
    patch_mask = '0;
    patch[8 * 1 +: 24] = {swap16(total_length_q), type_of_service_q};
    patch_mask[8 * 1 +: 24] = '1;
    patch_mask[8 * 10 +: 16] = '1;
    patch[8 * 24 +: 16] = swap16(udp_length_q);
    patch_mask[8 * 24 +: 32] = '1;
    patch[8 * 30 +: 48] = {swap32(teid_q), swap16(gtp_length_q)};
    patch_mask[8 * 30 +: 48] = '1;
  end

  // Patch the template
  // The checksum is the late signal, so it goes in last through a two-way select per byte.
  always_comb begin
    patched = (template_q & ~(512'(patch_mask) << {offset_words_q, 4'd0})) | (512'(patch) << {offset_words_q, 4'd0});
    for (int word = 0; word < 15; word++) begin
      if (offset_words_q == 4'(word)) begin
        patched[8 * (2 * word + 10) +: 16] = swap16(checksum);
      end
    end
  end

  xlat_clock_gate u_patch_gate (
    .clk(clk),
    .enable(extract_translate_q || reset),
    .scan_en(scan_en),
    .gated_clk(patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    template_bytes_q <= patched;
  end

  always_ff @(posedge clk) begin
    if (extract_valid_q) begin
      exception_q <= extract_exception_q;
      user_q <= extract_user_q;
      template_length_q <= extract_length_q;
    end
  end

  // Fill the template part of the head
  assign head_partial.exception = exception_q;
  assign head_partial.user = user_q;
  assign head_partial.template_length = template_length_q;
  assign head_partial.template_bytes = template_bytes_q;
  assign head_partial.ipv4_header = '0;
  assign head_partial.l4_is_tcp = 1'b0;
  assign head_partial.l4_delta = '0;

endmodule
