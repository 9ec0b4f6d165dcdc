// Payload FIFO
module xlat_payload_fifo
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bytes,
  input  logic         beat_last,
  output logic [6:0]   write_pointer,
  output logic         fifo_nearly_full,
  input  logic [6:0]   release_pointer,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  output logic         read_last,
  output logic [5:0]   read_bytes
);

  logic [FIFO_DEPTH-1:0] last_q;
  logic [5:0]            bytes_q [FIFO_DEPTH];
  logic [6:0]            used;

  // Store beats in the register files
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    xlat_payload_ram u_ram (
      .clk          (clk),
      .write        (beat_valid),
      .write_address(write_pointer[5:0]),
      .write_data   (beat_data[64*lane +: 64]),
      .read         (read),
      .read_address (read_address),
      .read_data    (read_data[64*lane +: 64])
    );
  end

  // Store last flag and byte count
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      last_q[write_pointer[5:0]] <= beat_last;
      bytes_q[write_pointer[5:0]] <= beat_bytes;
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (beat_valid)
      write_pointer <= write_pointer + 7'd1;
  end

  // Read last flag and byte count with the data
  always_ff @(posedge clk) begin
    if (read) begin
      read_last <= last_q[read_address];
      read_bytes <= bytes_q[read_address];
    end
  end

  // Flag fewer than three free beats
  // Three beats can still be taken after the count that sets this flag, because the flag and
  // the ready are both registered, so the beat in the ingress register counts as written.
  assign used = write_pointer - release_pointer;

  always_ff @(posedge clk) begin
    if (reset)
      fifo_nearly_full <= 1'b0;
    else
      fifo_nearly_full <= beat_valid ? used >= 7'(FIFO_DEPTH - 3) : used >= 7'(FIFO_DEPTH - 2);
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
      assert (!(beat_valid && used == 7'(FIFO_DEPTH)));
  end

endmodule
