`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_clk = 1'b0;
  logic [31:0] link_data = 32'd0;
  logic [1:0]  link_frame = 2'd0;
  logic        spi_sclk = 1'b0;
  // spi_cs_n stays low for the whole shift, because a high spi_cs_n clears
  // the SPI bit counter and shifters through their asynchronous reset, which
  // test mode does not bypass. Those flops would then shift zeros.
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // SHIFT CLOCK
  always #20 clk_core = ~clk_core;

  // SCAN SEQUENCES
  // Every chain gets its own PRBS31 (x^31 + x^28 + 1) start, so a chain
  // that ends on another chain's output does not pass.
  logic [30:0] prbs [0:3];
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  integer      cycles;
  integer      cycle;
  integer      chain;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    prbs[0] = 31'h2F3A_51C7;
    prbs[1] = 31'h0B6D_E429;
    prbs[2] = 31'h5C18_9A63;
    prbs[3] = 31'h3391_07FD;

    // The scan-in bit set at falling edge n reaches the end of a chain of
    // length L at rising edge n + L and is read at falling edge n + L.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      scan_out = ofs_data[3:0];
      for (chain = 0; chain < 4; chain = chain + 1) begin
        scan_in[chain] = prbs[chain][30];
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
      end
      link_data[3:0] = scan_in;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
