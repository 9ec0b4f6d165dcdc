// Register file
module xlat_register_file
  import xlat_pkg::*;
#(
  parameter int HEADER_WINDOW_BYTES = 128
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            apb_reset,
  input  logic            scan_en,
  input  logic            request_raw,
  input  logic [11:0]     request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  output logic            acknowledge,
  output logic            busy,
  output logic [31:0]     response_data,
  output logic            response_error,
  output logic            table_request_valid,
  output table_request_t  table_request,
  input  logic            table_request_taken,
  input  logic            table_response_valid,
  input  table_response_t table_response,
  input  logic            clear_busy,
  output logic            bypass,
  input  logic            count_rx,
  input  logic            count_tx,
  input  logic            count_translated,
  input  logic            count_exception,
  input  logic            count_miss,
  input  logic            count_parity
);

  localparam int COUNTERS = 6;
  localparam int CONTEXT_WORDS = 4;
  localparam int TEMPLATE_WORDS = 16;
  localparam logic [31:0] ID_VALUE = {24'h584C01, 8'(HEADER_WINDOW_BYTES)};

  // Fields of the context word, stored in the table
  localparam logic [127:0] CONTEXT_FIELDS = {35'b0, 5'h1F, 1'b0, 7'h7F, 2'b0, 6'h3F, 2'b0, 6'h3F, 64'hFFFF_FFFF_FFFF_FFFF};

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_TABLE_ISSUE,
    STATE_TABLE_WAIT,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        request_valid;
  logic        acknowledge_q;
  logic        keep_acknowledge;
  logic        busy_q;
  logic        copy;
  logic        access_clk;
  logic [11:0] access_address_q;
  logic        access_write_q;
  logic [31:0] access_data_q;

  logic        aligned;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_table_command;
  logic        select_teid;
  logic        select_tag;
  logic        select_context;
  logic        select_template;
  logic        select_counter;
  logic [2:0]  counter_index;
  logic        counter_high;
  logic        mapped;
  logic        read_only;
  logic [6:0]  template_length;
  logic [4:0]  template_offset;
  logic        template_fits;
  logic        entry_refused;
  logic        access_error;
  logic        execute;
  logic        write_enable;
  logic        table_start;
  logic        table_done;
  logic        load_entry;
  logic        load_template;

  logic        bypass_q;
  logic        table_command_clk;
  logic [31:0] table_command_q;
  table_op_t   table_op;
  logic        teid_clk;
  logic [31:0] stage_teid_q;
  logic        stage_valid_q;
  logic        stage_parity_error_q;
  logic [CONTEXT_WORDS-1:0][31:0]  stage_context_q;
  logic [TEMPLATE_WORDS-1:0][31:0] stage_template_q;

  logic [COUNTERS-1:0]        increment;
  logic [COUNTERS-1:0][63:0]  counter_q;
  logic [7:0][63:0]           counter_read;
  logic                       snapshot_clk;
  logic [31:0]                snapshot_q;

  logic        response_clk;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        read_error_q;

  // Synchronize the request
  xlat_sync u_request_sync (
    .clk     (clk),
    .data_in (request_raw),
    .data_out(request_sync)
  );

  // Ignore the request while presetn is low
  // The APB slave's request and access fields can hold a stale access until its own reset acts, so no access is
  // taken or kept while presetn is seen low here. An access held through rst_n alone still runs after it.
  assign request_valid = request_sync & ~apb_reset;

  // Run the handshake
  // A reset keeps the acknowledge of a finished access until the request falls. Its response is then never
  // replaced by a repeat of the access while the pclk side samples it.
  assign keep_acknowledge = acknowledge_q & request_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= keep_acknowledge ? STATE_ACKNOWLEDGE : STATE_IDLE;
      acknowledge_q <= keep_acknowledge;
      busy_q <= keep_acknowledge;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (request_valid) begin
            state_q <= STATE_EXECUTE;
            busy_q <= 1'b1;
          end
        end
        STATE_EXECUTE: begin
          if (table_start) begin
            state_q <= STATE_TABLE_ISSUE;
          end else begin
            state_q <= STATE_ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end
        STATE_TABLE_ISSUE: begin
          if (table_request_taken)
            state_q <= STATE_TABLE_WAIT;
        end
        STATE_TABLE_WAIT: begin
          if (table_response_valid) begin
            state_q <= STATE_ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state_q <= STATE_IDLE;
            acknowledge_q <= 1'b0;
            busy_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign acknowledge = acknowledge_q;
  assign busy = busy_q;

  // Copy the access
  // The APB fields are stable while the request is high, so the synchronized request qualifies them.
  assign copy = (state_q == STATE_IDLE) & request_valid;

  xlat_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (copy),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address_q <= request_address;
    access_write_q <= request_write;
    access_data_q <= request_data;
  end

  // Decode the address
  assign aligned = access_address_q[1:0] == 2'b00;
  assign select_id = access_address_q == 12'h000;
  assign select_ctrl = access_address_q == 12'h004;
  assign select_status = access_address_q == 12'h008;
  assign select_table_command = access_address_q == 12'h010;
  assign select_teid = access_address_q == 12'h020;
  assign select_tag = access_address_q == 12'h024;
  assign select_context = aligned & (access_address_q[11:4] == 8'h03);
  assign select_template = aligned & (access_address_q[11:6] == 6'h01);
  assign counter_index = access_address_q[5:3];
  assign counter_high = access_address_q[2];
  assign select_counter = aligned & (access_address_q[11:6] == 6'h04) & (counter_index < 3'(COUNTERS));

  assign mapped = select_id | select_ctrl | select_status | select_table_command | select_teid | select_tag
                | select_context | select_template | select_counter;
  assign read_only = select_id | select_status;

  // Check the staged template bounds
  assign template_length = stage_context_q[2][22:16];
  assign template_offset = stage_context_q[2][28:24];
  assign template_fits = (template_length >= 7'd36) & (template_length <= 7'd64) & ~template_offset[0]
                       & ({2'b0, template_offset} + 7'd36 <= template_length);
  assign entry_refused = select_table_command & (access_data_q[1:0] == TABLE_ENTRY_WRITE) & stage_valid_q
                       & ~template_fits;

  // Qualify the actions
  assign access_error = ~mapped | (access_write_q & read_only) | (access_write_q & entry_refused);
  assign execute = state_q == STATE_EXECUTE;
  assign write_enable = execute & access_write_q & ~access_error;
  assign table_start = write_enable & select_table_command;
  assign table_done = (state_q == STATE_TABLE_WAIT) & table_response_valid;
  assign load_entry = table_done & (table_op == TABLE_ENTRY_READ);
  assign load_template = table_done & (table_op == TABLE_TEMPLATE_READ);

  // Control register
  always_ff @(posedge clk) begin
    if (reset)
      bypass_q <= 1'b0;
    else if (write_enable & select_ctrl)
      bypass_q <= access_data_q[0];
  end

  assign bypass = bypass_q;

  // Table command register
  xlat_clock_gate u_table_command_gate (
    .clk      (clk),
    .enable   (reset | table_start),
    .scan_en  (scan_en),
    .gated_clk(table_command_clk)
  );

  always_ff @(posedge table_command_clk) begin
    if (reset)
      table_command_q <= '0;
    else
      table_command_q <= access_data_q;
  end

  assign table_op = table_op_t'(table_command_q[1:0]);

  // Stage the tag word
  xlat_clock_gate u_teid_gate (
    .clk      (clk),
    .enable   (reset | (write_enable & select_teid) | load_entry),
    .scan_en  (scan_en),
    .gated_clk(teid_clk)
  );

  always_ff @(posedge teid_clk) begin
    if (reset)
      stage_teid_q <= '0;
    else if (load_entry)
      stage_teid_q <= table_response.tag_word[31:0];
    else
      stage_teid_q <= access_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
      stage_parity_error_q <= 1'b0;
    end else begin
      // Test the events apart, the one that wins last
      // The two never coincide, and the equivalence reference writes such an else-if pair as a
      // choice with an x default.
      if (write_enable & select_tag)
        stage_valid_q <= access_data_q[0];
      if (load_entry) begin
        stage_valid_q <= table_response.tag_word[32];
        stage_parity_error_q <= ^table_response.tag_word;
      end
    end
  end

  // Stage the context word
  for (genvar word = 0; word < CONTEXT_WORDS; word++) begin : g_context
    logic        word_clk;
    logic [31:0] word_q;

    xlat_clock_gate u_gate (
      .clk      (clk),
      .enable   (reset | load_entry | (write_enable & select_context & (access_address_q[3:2] == 2'(word)))),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset)
        word_q <= '0;
      else if (load_entry)
        word_q <= table_response.context_word[32*word +: 32];
      else
        word_q <= access_data_q;
    end

    assign stage_context_q[word] = word_q;
  end

  // Stage the template
  for (genvar word = 0; word < TEMPLATE_WORDS; word++) begin : g_template
    logic        word_clk;
    logic [31:0] word_q;

    xlat_clock_gate u_gate (
      .clk      (clk),
      .enable   (reset | load_template | (write_enable & select_template & (access_address_q[5:2] == 4'(word)))),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset)
        word_q <= '0;
      else if (load_template)
        word_q <= table_response.template_bytes[32*word +: 32];
      else
        word_q <= access_data_q;
    end

    assign stage_template_q[word] = word_q;
  end

  // Issue the table operation
  assign table_request_valid = state_q == STATE_TABLE_ISSUE;
  assign table_request.op = table_op;
  assign table_request.way = table_command_q[9:8];
  assign table_request.index = table_command_q[23:16];
  assign table_request.tag_word = {^{stage_valid_q, stage_teid_q}, stage_valid_q, stage_teid_q};
  assign table_request.context_word = stage_context_q & CONTEXT_FIELDS;
  assign table_request.template_bytes = stage_template_q;

  // Count events
  assign increment = {count_parity, count_miss, count_exception, count_translated, count_tx, count_rx};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        write_low;
    logic        write_high;
    logic        count_clk;
    logic [63:0] count_q;

    // A write sets its half and drops an increment of the same cycle.
    assign write_low = write_enable & select_counter & (counter_index == 3'(index)) & ~counter_high;
    assign write_high = write_enable & select_counter & (counter_index == 3'(index)) & counter_high;

    xlat_clock_gate u_gate (
      .clk      (clk),
      .enable   (reset | increment[index] | write_low | write_high),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset)
        count_q <= '0;
      else if (write_low)
        count_q[31:0] <= access_data_q;
      else if (write_high)
        count_q[63:32] <= access_data_q;
      else
        count_q <= count_q + 64'd1;
    end

    assign counter_q[index] = count_q;
  end

  // Repeat the last two counters at the spare indices
  // Only counters 0 to 5 are mapped, but the snapshot reads the 3-bit index unqualified. Indices 6 and
  // 7 read counters 4 and 5, so no read passes the end of the array to give x.
  assign counter_read = {counter_q[5:4], counter_q};

  // Snapshot the high word on a low read
  xlat_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (reset | (execute & ~access_write_q & select_counter & ~counter_high)),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset)
      snapshot_q <= '0;
    else
      snapshot_q <= counter_read[counter_index][63:32];
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (select_id)
      read_value = ID_VALUE;
    if (select_ctrl)
      read_value = {31'b0, bypass_q};
    if (select_status)
      read_value = {31'b0, clear_busy};
    if (select_table_command)
      read_value = table_command_q;
    if (select_teid)
      read_value = stage_teid_q;
    if (select_tag)
      read_value = {30'b0, stage_parity_error_q, stage_valid_q};
    if (select_context)
      read_value = stage_context_q[access_address_q[3:2]];
    if (select_template)
      read_value = stage_template_q[access_address_q[5:2]];
    if (select_counter)
      read_value = counter_high ? snapshot_q : counter_read[counter_index][31:0];
  end

  // Hold the response
  // It stays stable from before the acknowledge rises until the next access is copied.
  xlat_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (execute),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data_q <= read_value;
    read_error_q <= access_error;
  end

  assign response_data = read_data_q;
  assign response_error = read_error_q;

  // Arm the checks once a reset has acted
  // A random two-state start draws four-state variables only, so this bit keeps its start value and
  // holds the checks off until the domain's reset has cleared the state. Only the checks read it, and
  // synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Check the lookup handshake
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!table_request_taken || state_q == STATE_TABLE_ISSUE);
      assert (!table_response_valid || state_q == STATE_TABLE_WAIT);
    end
  end

endmodule
