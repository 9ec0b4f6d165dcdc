// Stuck-state miter of the register file alone
module table_alone
  import xlat_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            request_raw,
  input  logic [11:0]     request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  input  logic            table_request_taken,
  input  logic            table_response_valid,
  input  table_response_t table_response,
  input  logic            clear_busy,
  input  logic [5:0]      count
);

  typedef struct packed {
    logic           acknowledge;
    logic           busy;
    logic [31:0]    response_data;
    logic           response_error;
    logic           table_request_valid;
    table_request_t table_request;
    logic           bypass;
  } outputs_t;

  outputs_t original;
  outputs_t stuck;

  // Drive both copies from the same free inputs
  xlat_register_file u_original (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .request_raw         (request_raw),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .acknowledge         (original.acknowledge),
    .busy                (original.busy),
    .response_data       (original.response_data),
    .response_error      (original.response_error),
    .table_request_valid (original.table_request_valid),
    .table_request       (original.table_request),
    .table_request_taken (table_request_taken),
    .table_response_valid(table_response_valid),
    .table_response      (table_response),
    .clear_busy          (clear_busy),
    .bypass              (original.bypass),
    .count_rx            (count[0]),
    .count_tx            (count[1]),
    .count_translated    (count[2]),
    .count_exception     (count[3]),
    .count_miss          (count[4]),
    .count_parity        (count[5])
  );

  xlat_register_file_stuck u_stuck (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .request_raw         (request_raw),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .acknowledge         (stuck.acknowledge),
    .busy                (stuck.busy),
    .response_data       (stuck.response_data),
    .response_error      (stuck.response_error),
    .table_request_valid (stuck.table_request_valid),
    .table_request       (stuck.table_request),
    .table_request_taken (table_request_taken),
    .table_response_valid(table_response_valid),
    .table_response      (table_response),
    .clear_busy          (clear_busy),
    .bypass              (stuck.bypass),
    .count_rx            (count[0]),
    .count_tx            (count[1]),
    .count_translated    (count[2]),
    .count_exception     (count[3]),
    .count_miss          (count[4]),
    .count_parity        (count[5])
  );

  // Compare the outputs
  always_comb begin
    assert (original == stuck);
  end

endmodule
