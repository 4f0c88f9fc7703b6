// Reset synchronizers, test clock multiplexers and scan output selection.
module c2c_clkrst (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       link_clk,
  input  logic       spi_sclk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       link_reset,
  input  logic       pipe_reset,
  input  logic [3:0] ofs_data_func,          // offset port bits shared with the scan outputs
  output logic       link_clock,             // link_clk, or clk_core in test mode
  output logic       spi_clock,              // spi_sclk, or clk_core in test mode
  output logic       scan_enable,
  output logic       core_rst_n,
  output logic       pipe_rst_n,
  output logic       linkc_rst_n,
  output logic       link_rst_n,
  output logic       spi_rst_n,
  output logic [3:0] ofs_data_pin
);

  logic core_sync;
  logic pipe_sync;
  logic linkc_sync;
  logic link_sync;
  logic pipe_clear_n;
  logic link_clear_n;
  logic [3:0] scan_out;

  // TEST CLOCK MUXES
  c2c_clock_mux u_link_clk_mux (
    .clk_func  (link_clk),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (link_clock)
  );

  c2c_clock_mux u_spi_clk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (spi_clock)
  );

  // RESET SYNCHRONIZERS
  // The register bits assert their resets at once. In test mode only the pin
  // reaches the synchronizers, because link_reset and pipe_reset are scan flops.
  assign pipe_clear_n = rst_n & (test_mode | ~pipe_reset);
  assign link_clear_n = rst_n & (test_mode | ~link_reset);

  c2c_sync u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync)
  );

  c2c_sync u_pipe_rst_sync (
    .clk   (clk_core),
    .rst_n (pipe_clear_n),
    .d     (1'b1),
    .q     (pipe_sync)
  );

  c2c_sync u_linkc_rst_sync (
    .clk   (clk_core),
    .rst_n (link_clear_n),
    .d     (1'b1),
    .q     (linkc_sync)
  );

  c2c_sync u_link_rst_sync (
    .clk   (link_clock),
    .rst_n (link_clear_n),
    .d     (1'b1),
    .q     (link_sync)
  );

  // TEST MODE BYPASS
  assign core_rst_n  = test_mode ? rst_n : core_sync;
  assign pipe_rst_n  = test_mode ? rst_n : pipe_sync;
  assign linkc_rst_n = test_mode ? rst_n : linkc_sync;
  assign link_rst_n  = test_mode ? rst_n : link_sync;

  // The SPI domain is released by the pin, because spi_sclk is idle around the release.
  assign spi_rst_n = rst_n;

  assign scan_enable = scan_en & test_mode;

  // SCAN OUTPUTS
  // Scan stitching reconnects each buffer input to the last flop of its chain.
  (* keep *)
  sg13g2_buf_1 u_scan_out0 (
    .A (1'b0),
    .X (scan_out[0])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out1 (
    .A (1'b0),
    .X (scan_out[1])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out2 (
    .A (1'b0),
    .X (scan_out[2])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out3 (
    .A (1'b0),
    .X (scan_out[3])
  );

  assign ofs_data_pin = test_mode ? scan_out : ofs_data_func;

endmodule
