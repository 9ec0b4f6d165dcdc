// Fluteon-XLAT added testbench
`timescale 1ns/1ps

// The frozen top builds the frozen bench's class, so this top matches it but builds the derived class.
module xlat_extra_tb;
  import xlat_extra_tests::*;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  xlat_extra_bench bench;

  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic [7:0] scan_out;

  xlat_bench_if io (.clk(clk), .pclk(pclk));

  xlat dut (
    .clk(clk),
    .rst_n(io.rst_n),
    .pclk(pclk),
    .presetn(io.presetn),
    .s_axis_tvalid(io.s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(io.s_axis_tdata),
    .s_axis_tkeep(io.s_axis_tkeep),
    .s_axis_tlast(io.s_axis_tlast),
    .s_axis_tuser(io.s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(io.m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .apb_psel(io.apb_psel),
    .apb_penable(io.apb_penable),
    .apb_pwrite(io.apb_pwrite),
    .apb_paddr(io.apb_paddr),
    .apb_pwdata(io.apb_pwdata),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(io.scan_en),
    .scan_mode(io.scan_mode),
    .scan_in(io.scan_in),
    .scan_out(scan_out)
  );

  // Generate the clocks as the main bench does
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Sample at the edges and drive between them
  always @(posedge clk)
    if (bench != null)
      bench.clk_rise(s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);

  always @(negedge clk)
    if (bench != null)
      bench.clk_fall();

  always @(posedge pclk)
    if (bench != null)
      bench.pclk_rise(apb_pready, apb_prdata, apb_pslverr);

  initial begin
    bench = new(io);
    bench.run();
  end

endmodule
