// APB slave
module xlat_apb_slave (
  input  logic        pclk,
  input  logic        preset,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_raw,
  input  logic        busy_raw,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        acknowledge_sync;
  logic        busy_sync;
  logic        start;
  logic        finish;
  logic        request_q;
  logic        pready_q;
  logic [11:0] address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        request_clk;
  logic        response_clk;

  // Synchronize the clk side
  xlat_sync u_acknowledge_sync (
    .clk     (pclk),
    .data_in (acknowledge_raw),
    .data_out(acknowledge_sync)
  );

  xlat_sync u_busy_sync (
    .clk     (pclk),
    .data_in (busy_raw),
    .data_out(busy_sync)
  );

  // Start only while the clk side is idle
  // The acknowledge of an access stays high in its last cycle, which keeps that cycle from starting it again.
  assign start = apb_psel & ~request_q & ~acknowledge_sync & ~busy_sync;
  assign finish = request_q & acknowledge_sync & apb_penable;

  // Run the handshake
  always_ff @(posedge pclk) begin
    if (preset) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~finish);
      pready_q <= finish;
    end
  end

  // Capture the access
  xlat_clock_gate u_request_gate (
    .clk      (pclk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    address_q <= apb_paddr;
    write_q <= apb_pwrite;
    write_data_q <= apb_pwdata;
  end

  // Capture the response
  // It is read only while the synchronized acknowledge is high, when the clk side holds it.
  xlat_clock_gate u_response_gate (
    .clk      (pclk),
    .enable   (finish),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    prdata_q <= response_data;
  end

  // Hold the error flag known from reset on
  always_ff @(posedge pclk) begin
    if (preset)
      pslverr_q <= 1'b0;
    else if (finish)
      pslverr_q <= response_error;
  end

  assign request = request_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_data = write_data_q;

  assign apb_pready = pready_q & ~preset;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

endmodule
