// Stuck-state miter in the register file's context
module table_miter
  import xlat_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            request_raw,
  input  logic [11:0]     request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  input  logic            acknowledge,
  input  logic            busy,
  input  logic [31:0]     response_data,
  input  logic            response_error,
  input  logic            table_request_valid,
  input  table_request_t  table_request,
  input  logic            table_request_taken,
  input  logic            table_response_valid,
  input  table_response_t table_response,
  input  logic            clear_busy,
  input  logic            bypass,
  input  logic            count_rx,
  input  logic            count_tx,
  input  logic            count_translated,
  input  logic            count_exception,
  input  logic            count_miss,
  input  logic            count_parity
);

  logic           stuck_acknowledge;
  logic           stuck_busy;
  logic [31:0]    stuck_response_data;
  logic           stuck_response_error;
  logic           stuck_table_request_valid;
  table_request_t stuck_table_request;
  logic           stuck_bypass;

  // Feed the mutant the real register file's inputs
  xlat_register_file_stuck u_stuck (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .request_raw         (request_raw),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .acknowledge         (stuck_acknowledge),
    .busy                (stuck_busy),
    .response_data       (stuck_response_data),
    .response_error      (stuck_response_error),
    .table_request_valid (stuck_table_request_valid),
    .table_request       (stuck_table_request),
    .table_request_taken (table_request_taken),
    .table_response_valid(table_response_valid),
    .table_response      (table_response),
    .clear_busy          (clear_busy),
    .bypass              (stuck_bypass),
    .count_rx            (count_rx),
    .count_tx            (count_tx),
    .count_translated    (count_translated),
    .count_exception     (count_exception),
    .count_miss          (count_miss),
    .count_parity        (count_parity)
  );

  logic armed = 1'b0;

  // Arm once a reset has acted
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  // Take the table invariant as given
  // The invariant task proves it on the same design with the same cuts from any start, so the miter need not
  // find it again. The miter's start of zeros holds the synchronized reset for the first cycle.
  always_comb begin
    if (armed && !reset)
      assume (!table_response_valid || u_register_file.table_done);
  end

  // Compare every output
  always_comb begin
    assert (acknowledge == stuck_acknowledge);
    assert (busy == stuck_busy);
    assert (response_data == stuck_response_data);
    assert (response_error == stuck_response_error);
    assert (table_request_valid == stuck_table_request_valid);
    assert (table_request == stuck_table_request);
    assert (bypass == stuck_bypass);
  end

endmodule

bind xlat table_miter u_table_miter (
  .clk                 (clk),
  .reset               (reset),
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
