// Ruffe-C2C chip: pad ring around the estimator core.
module ruffe_c2c #(
  parameter int LANES = 10
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic [31:0] link_data,
  input  logic [1:0]  link_frame,
  output logic        link_pause,
  output logic        ofs_clk,
  output logic        ofs_strobe,
  output logic [7:0]  ofs_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        bist_done,
  output logic [11:0] bist_fail
);

  logic        pad_clk_core;
  logic        pad_rst_n;
  logic        pad_link_clk;
  logic [31:0] pad_link_data;
  logic [1:0]  pad_link_frame;
  logic        pad_link_pause;
  logic        pad_ofs_clk;
  logic        pad_ofs_strobe;
  logic [7:0]  pad_ofs_data;
  logic        pad_spi_sclk;
  logic        pad_spi_cs_n;
  logic        pad_spi_mosi;
  logic        pad_spi_miso;
  logic        pad_irq;
  logic        pad_test_mode;
  logic        pad_scan_en;
  logic        pad_bist_done;
  logic [11:0] pad_bist_fail;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (pad_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (pad_rst_n));
  sg13g2_IOPadIn u_pad_link_clk (.pad (link_clk), .p2c (pad_link_clk));
  sg13g2_IOPadIn u_pad_link_data_0 (.pad (link_data[0]), .p2c (pad_link_data[0]));
  sg13g2_IOPadIn u_pad_link_data_1 (.pad (link_data[1]), .p2c (pad_link_data[1]));
  sg13g2_IOPadIn u_pad_link_data_2 (.pad (link_data[2]), .p2c (pad_link_data[2]));
  sg13g2_IOPadIn u_pad_link_data_3 (.pad (link_data[3]), .p2c (pad_link_data[3]));
  sg13g2_IOPadIn u_pad_link_data_4 (.pad (link_data[4]), .p2c (pad_link_data[4]));
  sg13g2_IOPadIn u_pad_link_data_5 (.pad (link_data[5]), .p2c (pad_link_data[5]));
  sg13g2_IOPadIn u_pad_link_data_6 (.pad (link_data[6]), .p2c (pad_link_data[6]));
  sg13g2_IOPadIn u_pad_link_data_7 (.pad (link_data[7]), .p2c (pad_link_data[7]));
  sg13g2_IOPadIn u_pad_link_data_8 (.pad (link_data[8]), .p2c (pad_link_data[8]));
  sg13g2_IOPadIn u_pad_link_data_9 (.pad (link_data[9]), .p2c (pad_link_data[9]));
  sg13g2_IOPadIn u_pad_link_data_10 (.pad (link_data[10]), .p2c (pad_link_data[10]));
  sg13g2_IOPadIn u_pad_link_data_11 (.pad (link_data[11]), .p2c (pad_link_data[11]));
  sg13g2_IOPadIn u_pad_link_data_12 (.pad (link_data[12]), .p2c (pad_link_data[12]));
  sg13g2_IOPadIn u_pad_link_data_13 (.pad (link_data[13]), .p2c (pad_link_data[13]));
  sg13g2_IOPadIn u_pad_link_data_14 (.pad (link_data[14]), .p2c (pad_link_data[14]));
  sg13g2_IOPadIn u_pad_link_data_15 (.pad (link_data[15]), .p2c (pad_link_data[15]));
  sg13g2_IOPadIn u_pad_link_data_16 (.pad (link_data[16]), .p2c (pad_link_data[16]));
  sg13g2_IOPadIn u_pad_link_data_17 (.pad (link_data[17]), .p2c (pad_link_data[17]));
  sg13g2_IOPadIn u_pad_link_data_18 (.pad (link_data[18]), .p2c (pad_link_data[18]));
  sg13g2_IOPadIn u_pad_link_data_19 (.pad (link_data[19]), .p2c (pad_link_data[19]));
  sg13g2_IOPadIn u_pad_link_data_20 (.pad (link_data[20]), .p2c (pad_link_data[20]));
  sg13g2_IOPadIn u_pad_link_data_21 (.pad (link_data[21]), .p2c (pad_link_data[21]));
  sg13g2_IOPadIn u_pad_link_data_22 (.pad (link_data[22]), .p2c (pad_link_data[22]));
  sg13g2_IOPadIn u_pad_link_data_23 (.pad (link_data[23]), .p2c (pad_link_data[23]));
  sg13g2_IOPadIn u_pad_link_data_24 (.pad (link_data[24]), .p2c (pad_link_data[24]));
  sg13g2_IOPadIn u_pad_link_data_25 (.pad (link_data[25]), .p2c (pad_link_data[25]));
  sg13g2_IOPadIn u_pad_link_data_26 (.pad (link_data[26]), .p2c (pad_link_data[26]));
  sg13g2_IOPadIn u_pad_link_data_27 (.pad (link_data[27]), .p2c (pad_link_data[27]));
  sg13g2_IOPadIn u_pad_link_data_28 (.pad (link_data[28]), .p2c (pad_link_data[28]));
  sg13g2_IOPadIn u_pad_link_data_29 (.pad (link_data[29]), .p2c (pad_link_data[29]));
  sg13g2_IOPadIn u_pad_link_data_30 (.pad (link_data[30]), .p2c (pad_link_data[30]));
  sg13g2_IOPadIn u_pad_link_data_31 (.pad (link_data[31]), .p2c (pad_link_data[31]));
  sg13g2_IOPadIn u_pad_link_frame_0 (.pad (link_frame[0]), .p2c (pad_link_frame[0]));
  sg13g2_IOPadIn u_pad_link_frame_1 (.pad (link_frame[1]), .p2c (pad_link_frame[1]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (pad_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (pad_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (pad_spi_mosi));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (pad_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (pad_scan_en));

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_link_pause (.pad (link_pause), .c2p (pad_link_pause));
  sg13g2_IOPadOut16mA u_pad_ofs_clk (.pad (ofs_clk), .c2p (pad_ofs_clk));
  sg13g2_IOPadOut16mA u_pad_ofs_strobe (.pad (ofs_strobe), .c2p (pad_ofs_strobe));
  sg13g2_IOPadOut16mA u_pad_ofs_data_0 (.pad (ofs_data[0]), .c2p (pad_ofs_data[0]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_1 (.pad (ofs_data[1]), .c2p (pad_ofs_data[1]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_2 (.pad (ofs_data[2]), .c2p (pad_ofs_data[2]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_3 (.pad (ofs_data[3]), .c2p (pad_ofs_data[3]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_4 (.pad (ofs_data[4]), .c2p (pad_ofs_data[4]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_5 (.pad (ofs_data[5]), .c2p (pad_ofs_data[5]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_6 (.pad (ofs_data[6]), .c2p (pad_ofs_data[6]));
  sg13g2_IOPadOut16mA u_pad_ofs_data_7 (.pad (ofs_data[7]), .c2p (pad_ofs_data[7]));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (pad_spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq (.pad (irq), .c2p (pad_irq));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad (bist_done), .c2p (pad_bist_done));
  sg13g2_IOPadOut16mA u_pad_bist_fail_0 (.pad (bist_fail[0]), .c2p (pad_bist_fail[0]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_1 (.pad (bist_fail[1]), .c2p (pad_bist_fail[1]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_2 (.pad (bist_fail[2]), .c2p (pad_bist_fail[2]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_3 (.pad (bist_fail[3]), .c2p (pad_bist_fail[3]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_4 (.pad (bist_fail[4]), .c2p (pad_bist_fail[4]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_5 (.pad (bist_fail[5]), .c2p (pad_bist_fail[5]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_6 (.pad (bist_fail[6]), .c2p (pad_bist_fail[6]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_7 (.pad (bist_fail[7]), .c2p (pad_bist_fail[7]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_8 (.pad (bist_fail[8]), .c2p (pad_bist_fail[8]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_9 (.pad (bist_fail[9]), .c2p (pad_bist_fail[9]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_10 (.pad (bist_fail[10]), .c2p (pad_bist_fail[10]));
  sg13g2_IOPadOut16mA u_pad_bist_fail_11 (.pad (bist_fail[11]), .c2p (pad_bist_fail[11]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // CORE
  c2c_core #(
    .LANES (LANES)
  ) u_core (
    .clk_core   (pad_clk_core),
    .rst_n      (pad_rst_n),
    .link_clk   (pad_link_clk),
    .link_data  (pad_link_data),
    .link_frame (pad_link_frame),
    .link_pause (pad_link_pause),
    .ofs_clk    (pad_ofs_clk),
    .ofs_strobe (pad_ofs_strobe),
    .ofs_data   (pad_ofs_data),
    .spi_sclk   (pad_spi_sclk),
    .spi_cs_n   (pad_spi_cs_n),
    .spi_mosi   (pad_spi_mosi),
    .spi_miso   (pad_spi_miso),
    .irq        (pad_irq),
    .test_mode  (pad_test_mode),
    .scan_en    (pad_scan_en),
    .bist_done  (pad_bist_done),
    .bist_fail  (pad_bist_fail)
  );

endmodule
