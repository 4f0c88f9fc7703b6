// STUCK READ-DATA BIT
// The macro's number is the bist_fail bit of the wrapper that holds it, found once from the
// instance path, which names the wrapper in the RTL and in every netlist.
module sram_stuck_bit #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] array_dout,
  output logic [WIDTH-1:0] dout
);

  int macro_number = -1;

  function automatic string wrapper_name(input int number);
    case (number)
      0:       return "u_ref_a0";
      1:       return "u_ref_a1";
      2:       return "u_ref_a2";
      3:       return "u_ref_a3";
      4:       return "u_ref_b0";
      5:       return "u_ref_b1";
      6:       return "u_ref_b2";
      7:       return "u_scan0";
      8:       return "u_scan1";
      9:       return "u_lut";
      10:      return "u_zone0";
      default: return "u_zone1";
    endcase
  endfunction

  function automatic bit holds(input string path, input string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    for (int number = 0; number < 12; number++)
      if (holds(path, {".", wrapper_name(number), "."}))
        macro_number = number;
  end

  logic [WIDTH-1:0] stuck_mask;

  assign stuck_mask = (macro_number >= 0 && macro_number == bench_faults::stuck_macro)
                    ? WIDTH'(1) << bench_faults::stuck_bit : '0;
  assign dout = (array_dout & ~stuck_mask) | (bench_faults::stuck_value ? stuck_mask : '0);

endmodule

// MACROS
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] array_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(.WIDTH(32)) u_stuck (
    .array_dout (array_dout),
    .dout       (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] array_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(.WIDTH(64)) u_stuck (
    .array_dout (array_dout),
    .dout       (A_DOUT)
  );

endmodule
