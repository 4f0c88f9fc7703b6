// Sequential FP32 reciprocal of a positive pivot, one quotient bit a cycle.
module c2c_fp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] d,                 // positive, normal or infinity
  output logic        busy,
  output logic [31:0] y                  // held until the next start
);

  // CONTROL
  logic [4:0] count;
  logic       finish;
  logic       step;

  assign finish = busy && (count == 5'd0);
  assign step = busy && (count != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= (d[30:23] != 8'd255) && (d[22:0] != 23'd0);
      count <= 5'd25;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (step) begin
      count <= count - 5'd1;
    end
  end

  // DIVIDER
  // The datapath holds its result between pivots, so it runs on a gated clock.
  logic        div_clk;
  logic [24:0] remainder;
  logic [24:0] quotient;
  // The divisor's leading 1 is a constant, not a register: the netlist of
  // release 1.3 already holds it so, and a register of its own started at X
  // and was loaded with 1 at every start.
  logic [22:0] divisor;
  logic [23:0] divisor_full;
  logic [7:0]  exponent;
  logic [25:0] difference;

  c2c_clock_gate u_gate (
    .clk     (clk),
    .enable  (start || busy),
    .scan_en (scan_en),
    .gclk    (div_clk)
  );

  assign divisor_full = {1'b1, divisor};
  assign difference = {1'b0, remainder} - {2'b00, divisor_full};

  always_ff @(posedge div_clk) begin
    if (start) begin
      remainder <= 25'h1000000;
      quotient <= 25'd0;
      divisor <= d[22:0];
      exponent <= d[30:23];
    end else if (step) begin
      remainder <= difference[25] ? {remainder[23:0], 1'b0} : {difference[23:0], 1'b0};
      quotient <= {quotient[23:0], !difference[25]};
    end
  end

  // ROUND AND RANGE
  // A power of two has an exact reciprocal and skips the divider.
  logic        round_up;
  logic [24:0] sig_round;
  logic [8:0]  exp_result;
  logic [8:0]  exp_power;

  assign round_up = quotient[0] && ((remainder != 25'd0) || quotient[1]);
  assign sig_round = 25'(quotient[24:1]) + 25'(round_up);
  assign exp_result = 9'd253 - 9'(exponent) + 9'(sig_round[24]);
  assign exp_power = 9'd254 - 9'(d[30:23]);

  always_ff @(posedge div_clk) begin
    if (start) begin
      if (d[30:23] == 8'd255 || d[30:23] == 8'd254 || d[22:0] != 23'd0) begin
        y <= 32'd0;
      end else begin
        y <= {1'b0, exp_power[7:0], 23'd0};
      end
    end else if (finish) begin
      if (exp_result[8] || exp_result == 9'd0) begin
        y <= 32'd0;
      end else begin
        y <= {1'b0, exp_result[7:0], sig_round[24] ? sig_round[23:1] : sig_round[22:0]};
      end
    end
  end

endmodule
