// Fluteon-XLAT top level
module xlat
  import xlat_pkg::*;
#(
  parameter int HEADER_WINDOW_BYTES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic              reset;
  logic              preset;
  logic              apb_reset;

  logic              beat_valid;
  logic [255:0]      beat_data;
  logic [5:0]        beat_bytes;
  logic              beat_first;
  logic              beat_last;
  logic [2:0]        beat_index;
  logic [15:0]       beat_user;
  logic              start_accepted;

  logic [6:0]        write_pointer;
  logic              fifo_nearly_full;
  logic [6:0]        release_pointer;
  logic              fifo_read;
  logic [5:0]        fifo_read_address;
  logic [255:0]      fifo_read_data;
  logic              fifo_read_last;
  logic [5:0]        fifo_read_bytes;

  logic              launch_valid;
  logic [31:0]       launch_teid;
  logic              record_valid;
  record_t           record;
  logic              record_pop;

  logic              table_request_valid;
  table_request_t    table_request;
  logic              table_request_taken;
  logic              table_response_valid;
  table_response_t   table_response;
  logic              hit_valid;
  logic              hit;
  logic              result_valid;
  lookup_result_t    result;
  logic              parity_error;
  logic              clear_busy;

  logic              bypass;
  logic              descriptor_valid;
  strip_descriptor_t descriptor;
  logic              build_valid;
  logic              build_exception;
  logic [15:0]       build_user;
  record_t           build_record;
  lookup_result_t    build_result;
  logic [15:0]       build_identification;
  logic              count_translated;
  logic              count_exception;
  logic              count_miss;

  logic              header_valid;
  logic [159:0]      ipv4_header;
  logic [15:0]       l4_delta;
  logic              l4_is_tcp;
  logic              template_valid;
  head_t             head_partial;
  logic              head_write;
  head_t             head_in;

  logic              credit_available;
  logic              patch_valid;
  head_t             patch_head;
  logic              patch_advance;
  logic              insert_valid;
  head_t             insert_head;
  logic              insert_pop;

  logic              stripped_valid;
  logic              stripped_ready;
  logic [255:0]      stripped_data;
  logic [5:0]        stripped_bytes;
  logic              stripped_last;
  logic [1:0]        stripped_beat;
  logic              patched_valid;
  logic              patched_ready;
  logic [255:0]      patched_data;
  logic [5:0]        patched_bytes;
  logic              patched_last;
  logic              patched_first;
  logic              out_valid;
  logic              out_ready;
  logic [255:0]      out_data;
  logic [31:0]       out_keep;
  logic              out_last;
  logic [15:0]       out_user;
  logic              packet_sent;

  logic              request;
  logic [11:0]       request_address;
  logic              request_write;
  logic [31:0]       request_data;
  logic              acknowledge;
  logic              busy;
  logic [31:0]       response_data;
  logic              response_error;

  // Synchronize the resets
  xlat_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .port_reset_n(rst_n),
    .scan_mode   (scan_mode),
    .reset       (reset)
  );

  xlat_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .port_reset_n(presetn),
    .scan_mode   (scan_mode),
    .reset       (preset)
  );

  // Give the register file its own view of presetn
  // The APB slave clears its request only at the third pclk edge after presetn falls, long after a short rst_n
  // has ended, so the clk side must know sooner that the request may be stale.
  xlat_reset_sync u_apb_reset_sync (
    .clk         (clk),
    .port_reset_n(presetn),
    .scan_mode   (scan_mode),
    .reset       (apb_reset)
  );

  // Ingress and payload FIFO
  xlat_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .clear_busy      (clear_busy),
    .credit_available(credit_available),
    .fifo_nearly_full(fifo_nearly_full),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_bytes      (beat_bytes),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_index      (beat_index),
    .beat_user       (beat_user),
    .start_accepted  (start_accepted)
  );

  xlat_payload_fifo u_payload_fifo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_bytes      (beat_bytes),
    .beat_last       (beat_last),
    .write_pointer   (write_pointer),
    .fifo_nearly_full(fifo_nearly_full),
    .release_pointer (release_pointer),
    .read            (fifo_read),
    .read_address    (fifo_read_address),
    .read_data       (fifo_read_data),
    .read_last       (fifo_read_last),
    .read_bytes      (fifo_read_bytes)
  );

  // Header path
  xlat_parser #(
    .HEADER_WINDOW_BYTES(HEADER_WINDOW_BYTES)
  ) u_parser (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_bytes   (beat_bytes),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_index   (beat_index),
    .beat_user    (beat_user),
    .write_pointer(write_pointer),
    .launch_valid (launch_valid),
    .launch_teid  (launch_teid),
    .record_valid (record_valid),
    .record       (record),
    .record_pop   (record_pop)
  );

  xlat_lookup u_lookup (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .launch_valid  (launch_valid),
    .launch_teid   (launch_teid),
    .request_valid (table_request_valid),
    .request       (table_request),
    .request_taken (table_request_taken),
    .response_valid(table_response_valid),
    .response      (table_response),
    .hit_valid     (hit_valid),
    .hit           (hit),
    .result_valid  (result_valid),
    .result        (result),
    .parity_error  (parity_error),
    .clear_busy    (clear_busy)
  );

  xlat_head_builder u_head_builder (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .bypass              (bypass),
    .record_valid        (record_valid),
    .record              (record),
    .record_pop          (record_pop),
    .hit_valid           (hit_valid),
    .hit                 (hit),
    .result_valid        (result_valid),
    .result              (result),
    .descriptor_valid    (descriptor_valid),
    .descriptor          (descriptor),
    .build_valid         (build_valid),
    .build_exception     (build_exception),
    .build_user          (build_user),
    .build_record        (build_record),
    .build_result        (build_result),
    .build_identification(build_identification),
    .count_translated    (count_translated),
    .count_exception     (count_exception),
    .count_miss          (count_miss)
  );

  xlat_translator u_translator (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .build_valid         (build_valid),
    .build_exception     (build_exception),
    .build_record        (build_record),
    .build_context       (build_result.entry),
    .build_identification(build_identification),
    .header_valid        (header_valid),
    .ipv4_header         (ipv4_header),
    .l4_delta            (l4_delta),
    .l4_is_tcp           (l4_is_tcp)
  );

  xlat_encapsulator u_encapsulator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .build_valid    (build_valid),
    .build_exception(build_exception),
    .build_user     (build_user),
    .build_record   (build_record),
    .build_context  (build_result.entry),
    .build_template (build_result.template_bytes),
    .template_valid (template_valid),
    .head_partial   (head_partial)
  );

  // Merge the translated header into the head
  always_comb begin
    head_in = head_partial;
    head_in.ipv4_header = ipv4_header;
    head_in.l4_is_tcp = l4_is_tcp;
    head_in.l4_delta = l4_delta;
  end

  assign head_write = template_valid & header_valid;

  // Arm the checks once a reset has acted
  // A random two-state start draws four-state variables only, so this bit keeps its start value and
  // holds the checks off until the domain's reset has cleared the state. Only the checks read it, and
  // synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Check the head sources
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (template_valid == header_valid);
      assert (!build_valid || build_exception || build_result.hit);
    end
  end

  xlat_head_queue u_head_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_write      (head_write),
    .head_in         (head_in),
    .credit_take     (start_accepted),
    .credit_return   (packet_sent),
    .credit_available(credit_available),
    .patch_valid     (patch_valid),
    .patch_head      (patch_head),
    .patch_advance   (patch_advance),
    .insert_valid    (insert_valid),
    .insert_head     (insert_head),
    .insert_pop      (insert_pop)
  );

  // Payload path
  xlat_strip_aligner u_strip_aligner (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .write_pointer   (write_pointer),
    .release_pointer (release_pointer),
    .read            (fifo_read),
    .read_address    (fifo_read_address),
    .read_data       (fifo_read_data),
    .read_last       (fifo_read_last),
    .read_bytes      (fifo_read_bytes),
    .stripped_valid  (stripped_valid),
    .stripped_ready  (stripped_ready),
    .stripped_data   (stripped_data),
    .stripped_bytes  (stripped_bytes),
    .stripped_last   (stripped_last),
    .stripped_beat   (stripped_beat)
  );

  xlat_patch u_patch (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .stripped_valid(stripped_valid),
    .stripped_ready(stripped_ready),
    .stripped_data (stripped_data),
    .stripped_bytes(stripped_bytes),
    .stripped_last (stripped_last),
    .stripped_beat (stripped_beat),
    .head_valid    (patch_valid),
    .head          (patch_head),
    .head_advance  (patch_advance),
    .patched_valid (patched_valid),
    .patched_ready (patched_ready),
    .patched_data  (patched_data),
    .patched_bytes (patched_bytes),
    .patched_last  (patched_last),
    .patched_first (patched_first)
  );

  xlat_insert_aligner u_insert_aligner (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .patched_valid(patched_valid),
    .patched_ready(patched_ready),
    .patched_data (patched_data),
    .patched_bytes(patched_bytes),
    .patched_last (patched_last),
    .patched_first(patched_first),
    .head_valid   (insert_valid),
    .head         (insert_head),
    .head_pop     (insert_pop),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_last     (out_last),
    .out_user     (out_user)
  );

  xlat_egress u_egress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_last     (out_last),
    .out_user     (out_user),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .packet_sent  (packet_sent)
  );

  // Registers
  xlat_apb_slave u_apb_slave (
    .pclk           (pclk),
    .preset         (preset),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge_raw(acknowledge),
    .busy_raw       (busy),
    .response_data  (response_data),
    .response_error (response_error)
  );

  xlat_register_file #(
    .HEADER_WINDOW_BYTES(HEADER_WINDOW_BYTES)
  ) u_register_file (
    .clk                 (clk),
    .reset               (reset),
    .apb_reset           (apb_reset),
    .scan_en             (scan_en),
    .request_raw         (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .busy                (busy),
    .response_data       (response_data),
    .response_error      (response_error),
    .table_request_valid (table_request_valid),
    .table_request       (table_request),
    .table_request_taken (table_request_taken),
    .table_response_valid(table_response_valid),
    .table_response      (table_response),
    .clear_busy          (clear_busy),
    .bypass              (bypass),
    .count_rx            (start_accepted),
    .count_tx            (packet_sent),
    .count_translated    (count_translated),
    .count_exception     (count_exception),
    .count_miss          (count_miss),
    .count_parity        (parity_error)
  );

  assign scan_out = 8'b0;

endmodule
