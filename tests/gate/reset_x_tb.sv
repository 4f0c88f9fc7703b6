`timescale 1ns/1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_clk = 1'b0;
  logic [31:0] link_data = 32'd0;
  logic [1:0]  link_frame = 2'd0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         link_pause;
  wire         ofs_clk;
  wire         ofs_strobe;
  wire  [7:0]  ofs_data;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire  [11:0] bist_fail;

  ruffe_c2c dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_frame (link_frame),
    .link_pause (link_pause),
    .ofs_clk    (ofs_clk),
    .ofs_strobe (ofs_strobe),
    .ofs_data   (ofs_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CLOCKS
  // link_clk starts 1.5 ns late so that its edges never share a time step
  // with clk_core, whose falling edges are where the outputs are read.
  always #4.1665 clk_core = ~clk_core;

  initial begin
    #1.5;
    forever #8.3335 link_clk = ~link_clk;
  end

  // RESET AND OBSERVATION
  // Cycles are counted from the release of rst_n, negative while it is low.
  integer reset_cycles;
  integer cycles;
  integer cycle;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 12;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 64;
    for (cycle = -reset_cycles; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      $display("RESET %0d %b %b %b %b %b %b %b %b %b", cycle, rst_n, link_pause, ofs_clk, ofs_strobe,
               spi_miso, irq, bist_done, bist_fail, ofs_data);
      if (cycle == -1)
        rst_n = 1'b1;
    end
    $display("RESET END %0d", cycles);
    $finish;
  end

endmodule
