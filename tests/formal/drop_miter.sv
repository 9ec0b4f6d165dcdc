// Stuck-drop miter in the strip aligner's context
module drop_miter
  import xlat_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              descriptor_valid,
  input  strip_descriptor_t descriptor,
  input  logic [6:0]        write_pointer,
  input  logic [6:0]        release_pointer,
  input  logic              read,
  input  logic [5:0]        read_address,
  input  logic [255:0]      read_data,
  input  logic              read_last,
  input  logic [5:0]        read_bytes,
  input  logic              stripped_valid,
  input  logic              stripped_ready,
  input  logic [255:0]      stripped_data,
  input  logic [5:0]        stripped_bytes,
  input  logic              stripped_last,
  input  logic [1:0]        stripped_beat
);

  logic [6:0]   stuck_release_pointer;
  logic         stuck_read;
  logic [5:0]   stuck_read_address;
  logic         stuck_stripped_valid;
  logic [255:0] stuck_stripped_data;
  logic [5:0]   stuck_stripped_bytes;
  logic         stuck_stripped_last;
  logic [1:0]   stuck_stripped_beat;

  // Feed the mutant the real strip aligner's inputs
  xlat_strip_aligner_stuck u_stuck (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .write_pointer   (write_pointer),
    .release_pointer (stuck_release_pointer),
    .read            (stuck_read),
    .read_address    (stuck_read_address),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_bytes      (read_bytes),
    .stripped_valid  (stuck_stripped_valid),
    .stripped_ready  (stripped_ready),
    .stripped_data   (stuck_stripped_data),
    .stripped_bytes  (stuck_stripped_bytes),
    .stripped_last   (stuck_stripped_last),
    .stripped_beat   (stuck_stripped_beat)
  );

  // Compare every output
  always_comb begin
    assert (release_pointer == stuck_release_pointer);
    assert (read == stuck_read);
    assert (read_address == stuck_read_address);
    assert (stripped_valid == stuck_stripped_valid);
    assert (stripped_data == stuck_stripped_data);
    assert (stripped_bytes == stuck_stripped_bytes);
    assert (stripped_last == stuck_stripped_last);
    assert (stripped_beat == stuck_stripped_beat);
  end

endmodule

bind xlat drop_miter u_drop_miter (
  .clk             (clk),
  .reset           (reset),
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
