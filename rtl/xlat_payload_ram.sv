// Payload register file wrapper
module xlat_payload_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_ram (
    .rclk     (clk),
    .wclk     (clk),
    .wmask_in ({64{1'b1}}),
    .wen_in   (write),
    .ren_in   (read),
    .waddr_in (write_address),
    .raddr_in (read_address),
    .wdata_in (write_data),
    .rdata_out(read_data)
  );

endmodule
