// Single-port 512x32 SRAM with its read-data register and BIST comparator.
module c2c_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,           // two cycles after the request
  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,        // background bit, copied to every bit
  input  logic        bist_check,       // compare rdata against bist_expect
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        clock_enable;
  logic        local_clk;

  // LOCAL CLOCK
  // The macro, its read-data register and the BIST flag share one gated
  // clock, so the tree builder gives them a subtree of their own at the pin
  // edge. The gate opens for a request, for the read-data load one cycle
  // later, and for the BIST compare and clear.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= (en & ~we) | bist_re;

  assign clock_enable = en | read_pending | bist_en | bist_check | bist_clear;

  c2c_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (local_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (local_clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (local_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_we | bist_re),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_re),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ-DATA REGISTER
  always_ff @(posedge local_clk or negedge rst_n)
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;

  // BIST COMPARE
  always_ff @(posedge local_clk or negedge rst_n)
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_check && (rdata != {32{bist_expect}}))
      bist_fail <= 1'b1;

endmodule
