// Tunnel lookup and table access
module xlat_lookup
  import xlat_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            launch_valid,
  input  logic [31:0]     launch_teid,
  input  logic            request_valid,
  input  table_request_t  request,
  output logic            request_taken,
  output logic            response_valid,
  output table_response_t response,
  output logic            hit_valid,
  output logic            hit,
  output logic            result_valid,
  output lookup_result_t  result,
  output logic            parity_error,
  output logic            clear_busy
);

  logic            clear_busy_q;
  logic [7:0]      clear_set_q;
  logic            start_lookup;
  logic            start_operation;
  logic            operation_busy_q;
  logic            entry_operation;
  logic [7:0]      hashed_set;
  logic [3:0]      tag_enable;
  logic [3:0]      tag_write;
  logic [7:0]      tag_address;
  logic [33:0]     tag_write_data;
  logic [33:0]     tag_read [4];
  logic            teid_clk;
  logic [31:0]     teid_q;
  logic [7:0]      set_q;
  logic            lookup_read_q;
  logic            operation_read_q;
  table_op_t       operation_op_read_q;
  logic [1:0]      operation_way_read_q;
  logic [3:0]      parity_odd;
  logic [3:0]      hit_raw;
  logic [3:0]      operation_way_hot;
  logic [3:0]      context_enable;
  logic [3:0]      context_write;
  logic [127:0]    context_read [4];
  logic            tag_word_clk;
  logic [33:0]     tag_word_q;
  logic            lookup_select_q;
  logic            operation_select_q;
  table_op_t       operation_op_select_q;
  logic [1:0]      operation_way_select_q;
  logic [5:0]      operation_index_q;
  logic [3:0]      hit_q;
  logic [3:0]      context_select;
  logic [127:0]    context_word;
  context_t        selected_context;
  logic            template_enable;
  logic            template_write;
  logic [5:0]      template_address;
  logic [255:0]    template_low_read;
  logic [255:0]    template_high_read;
  logic            context_clk;
  logic            hit_stage_q;
  context_t        context_stage_q;
  logic            result_clk;
  logic            result_hit_q;
  context_t        result_context_q;
  logic [511:0]    result_template_q;
  logic            lookup_template_q;
  logic            template_clk;

  // Clear the tags after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy_q <= 1'b1;
      clear_set_q <= '0;
    end else if (clear_busy_q) begin
      clear_set_q <= clear_set_q + 8'd1;
      if (clear_set_q == 8'hFF) begin
        clear_busy_q <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_busy_q || reset;

  // Give the slot to a lookup or a table operation
  assign start_lookup = launch_valid && !clear_busy;
  assign start_operation = request_valid && !launch_valid && !clear_busy && !operation_busy_q;
  assign entry_operation = request.op == TABLE_ENTRY_WRITE || request.op == TABLE_ENTRY_READ;

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_busy_q <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      request_taken <= start_operation;
      if (start_operation) begin
        operation_busy_q <= 1'b1;
      end else if (response_valid) begin
        operation_busy_q <= 1'b0;
      end
    end
  end

  // Hash the TEID to a set
  assign hashed_set = launch_teid[31:24] ^ launch_teid[23:16] ^ launch_teid[15:8] ^ launch_teid[7:0];

  // Drive the tag ways
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_enable[way] = clear_busy_q || start_lookup || (start_operation && entry_operation && request.way == 2'(way));
      tag_write[way] = clear_busy_q || (start_operation && request.op == TABLE_ENTRY_WRITE && request.way == 2'(way));
    end
  end

  assign tag_address = clear_busy_q ? clear_set_q : start_lookup ? hashed_set : request.index;
  assign tag_write_data = clear_busy_q ? '0 : request.tag_word;

  for (genvar way = 0; way < 4; way++) begin : tag_ways
    xlat_tag_ram u_tag_ram (
      .clk(clk),
      .enable(tag_enable[way]),
      .write(tag_write[way]),
      .address(tag_address),
      .write_data(tag_write_data),
      .read_data(tag_read[way])
    );
  end

  // Register the slot
  xlat_clock_gate u_teid_gate (
    .clk(clk),
    .enable(start_lookup || reset),
    .scan_en(scan_en),
    .gated_clk(teid_clk)
  );

  always_ff @(posedge teid_clk) begin
    teid_q <= launch_teid;
  end

  always_ff @(posedge clk) begin
    if (start_lookup || start_operation) begin
      set_q <= tag_address;
    end
    if (start_operation) begin
      operation_op_read_q <= request.op;
      operation_way_read_q <= request.way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_q <= 1'b0;
      operation_read_q <= 1'b0;
    end else begin
      lookup_read_q <= start_lookup;
      operation_read_q <= start_operation;
    end
  end

  // Compare the tag ways
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      parity_odd[way] = ^tag_read[way];
      hit_raw[way] = tag_read[way][32] && tag_read[way][31:0] == teid_q && !parity_odd[way];
    end
  end

  // Enable the context of every hitting way
  // The raw hit vector drives the enables with no priority, which keeps the way
  // select off the path from the tag macros to the context macros.
  assign operation_way_hot = 4'b0001 << operation_way_read_q;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      context_enable[way] = (lookup_read_q && hit_raw[way])
                            || (operation_read_q && operation_way_hot[way]
                                && (operation_op_read_q == TABLE_ENTRY_WRITE || operation_op_read_q == TABLE_ENTRY_READ));
      context_write[way] = operation_read_q && operation_way_hot[way] && operation_op_read_q == TABLE_ENTRY_WRITE;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : context_ways
    xlat_context_ram u_context_ram (
      .clk(clk),
      .enable(context_enable[way]),
      .write(context_write[way]),
      .address(set_q),
      .write_data(request.context_word),
      .read_data(context_read[way])
    );
  end

  // Report the hit and parity
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      parity_error <= 1'b0;
      hit <= 1'b0;
    end else begin
      hit_valid <= lookup_read_q;
      parity_error <= lookup_read_q && parity_odd != '0;
      if (lookup_read_q) begin
        hit <= hit_raw != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read_q) begin
      hit_q <= hit_raw;
    end
    if (operation_read_q) begin
      operation_op_select_q <= operation_op_read_q;
      operation_way_select_q <= operation_way_read_q;
      operation_index_q <= set_q[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_select_q <= 1'b0;
      operation_select_q <= 1'b0;
    end else begin
      lookup_select_q <= lookup_read_q;
      operation_select_q <= operation_read_q;
    end
  end

  // Keep the tag word of an entry read
  xlat_clock_gate u_tag_word_gate (
    .clk(clk),
    .enable((operation_read_q && operation_op_read_q == TABLE_ENTRY_READ) || reset),
    .scan_en(scan_en),
    .gated_clk(tag_word_clk)
  );

  always_ff @(posedge tag_word_clk) begin
    tag_word_q <= tag_read[operation_way_read_q];
  end

  // Select the lowest hitting way, or the way of an entry read
  assign context_select = operation_select_q ? 4'b0001 << operation_way_select_q : hit_q & -hit_q;

  always_comb begin
    context_word = '0;
    for (int way = 0; way < 4; way++) begin
      context_word = context_word | (context_read[way] & {128{context_select[way]}});
    end
  end

  assign selected_context.source = context_word[31:0];
  assign selected_context.new_teid = context_word[63:32];
  assign selected_context.dscp = context_word[69:64];
  assign selected_context.template_index = context_word[77:72];
  assign selected_context.template_length = context_word[86:80];
  assign selected_context.ipv4_offset = context_word[92:88];

  // Read or write the template
  assign template_enable = (lookup_select_q && hit_q != '0)
                           || (operation_select_q
                               && (operation_op_select_q == TABLE_TEMPLATE_WRITE || operation_op_select_q == TABLE_TEMPLATE_READ));
  assign template_write = operation_select_q && operation_op_select_q == TABLE_TEMPLATE_WRITE;
  assign template_address = lookup_select_q ? selected_context.template_index : operation_index_q;

  xlat_template_ram u_template_low (
    .clk(clk),
    .enable(template_enable),
    .write(template_write),
    .address(template_address),
    .write_data(request.template_bytes[255:0]),
    .read_data(template_low_read)
  );

  xlat_template_ram u_template_high (
    .clk(clk),
    .enable(template_enable),
    .write(template_write),
    .address(template_address),
    .write_data(request.template_bytes[511:256]),
    .read_data(template_high_read)
  );

  // Register the context
  xlat_clock_gate u_context_gate (
    .clk(clk),
    .enable(lookup_select_q || reset),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    hit_stage_q <= hit_q != '0;
    context_stage_q <= selected_context;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_template_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_template_q <= lookup_select_q;
      result_valid <= lookup_template_q;
    end
  end

  // Replace the whole result at once
  // The context waits a cycle for its template, so that the previous result holds
  // until the next lookup's template is read.
  xlat_clock_gate u_result_gate (
    .clk(clk),
    .enable(lookup_template_q || reset),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_hit_q <= hit_stage_q;
    result_context_q <= context_stage_q;
  end

  xlat_clock_gate u_template_gate (
    .clk(clk),
    .enable((lookup_template_q && hit_stage_q) || reset),
    .scan_en(scan_en),
    .gated_clk(template_clk)
  );

  always_ff @(posedge template_clk) begin
    result_template_q <= {template_high_read, template_low_read};
  end

  assign result = {result_hit_q, result_context_q, result_template_q};

  // Answer the table operation
  // Context and template read data come straight from the macros, so they are valid
  // in the cycle of response_valid only.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (operation_read_q
                         && (operation_op_read_q == TABLE_ENTRY_WRITE || operation_op_read_q == TABLE_ENTRY_READ))
                        || (operation_select_q
                            && (operation_op_select_q == TABLE_TEMPLATE_WRITE || operation_op_select_q == TABLE_TEMPLATE_READ));
    end
  end

  assign response.tag_word = tag_word_q;
  assign response.context_word = context_word;
  assign response.template_bytes = {template_high_read, template_low_read};

endmodule
