// Stuck-drop miter of the strip aligner alone
module drop_alone
  import xlat_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              descriptor_valid,
  input  strip_descriptor_t descriptor,
  input  logic [6:0]        write_pointer,
  input  logic [255:0]      read_data,
  input  logic              read_last,
  input  logic [5:0]        read_bytes,
  input  logic              stripped_ready
);

  typedef struct packed {
    logic [6:0]   release_pointer;
    logic         read;
    logic [5:0]   read_address;
    logic         stripped_valid;
    logic [255:0] stripped_data;
    logic [5:0]   stripped_bytes;
    logic         stripped_last;
    logic [1:0]   stripped_beat;
  } outputs_t;

  outputs_t original;
  outputs_t stuck;

  // Drive both copies from the same free inputs
  xlat_strip_aligner u_original (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .write_pointer   (write_pointer),
    .release_pointer (original.release_pointer),
    .read            (original.read),
    .read_address    (original.read_address),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_bytes      (read_bytes),
    .stripped_valid  (original.stripped_valid),
    .stripped_ready  (stripped_ready),
    .stripped_data   (original.stripped_data),
    .stripped_bytes  (original.stripped_bytes),
    .stripped_last   (original.stripped_last),
    .stripped_beat   (original.stripped_beat)
  );

  xlat_strip_aligner_stuck u_stuck (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .write_pointer   (write_pointer),
    .release_pointer (stuck.release_pointer),
    .read            (stuck.read),
    .read_address    (stuck.read_address),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_bytes      (read_bytes),
    .stripped_valid  (stuck.stripped_valid),
    .stripped_ready  (stripped_ready),
    .stripped_data   (stuck.stripped_data),
    .stripped_bytes  (stuck.stripped_bytes),
    .stripped_last   (stuck.stripped_last),
    .stripped_beat   (stuck.stripped_beat)
  );

  // Compare the outputs
  always_comb begin
    assert (original == stuck);
  end

endmodule
