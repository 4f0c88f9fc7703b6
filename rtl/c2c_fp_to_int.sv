// FP32 offset scaled by 2^15, rounded to nearest even and saturated to 16 bits, in two stages.
module c2c_fp_to_int (
  input  logic               clk,
  input  logic [31:0]        x,
  output logic signed [15:0] y
);

  // STAGE 1: ALIGN TO THE INTEGER POINT
  logic [7:0]  exponent;
  logic [3:0]  shift;
  logic [47:0] aligned;
  logic        tiny;
  logic        huge;

  assign exponent = x[30:23];
  assign tiny = exponent < 8'd111;
  assign huge = exponent > 8'd126;
  assign shift = 4'(8'd126 - exponent);
  assign aligned = {1'b1, x[22:0], 24'd0} >> (5'd9 + 5'(shift));

  logic [14:0] s1_integer;
  logic        s1_guard;
  logic        s1_sticky;
  logic        s1_negative;
  logic        s1_tiny;
  logic        s1_huge;

  always_ff @(posedge clk) begin
    s1_integer <= aligned[38:24];
    s1_guard <= aligned[23];
    s1_sticky <= |aligned[22:0];
    s1_negative <= x[31];
    s1_tiny <= tiny;
    s1_huge <= huge;
  end

  // STAGE 2: ROUND, SIGN AND SATURATE
  logic [15:0] rounded;
  logic        round_up;

  assign round_up = s1_guard && (s1_sticky || s1_integer[0]);
  assign rounded = 16'(s1_integer) + 16'(round_up);

  always_ff @(posedge clk) begin
    if (s1_tiny) begin
      y <= 16'sd0;
    end else if (s1_negative) begin
      y <= (s1_huge || rounded[15]) ? -16'sd32768 : 16'(-rounded);
    end else begin
      y <= (s1_huge || rounded[15]) ? 16'sd32767 : 16'(rounded);
    end
  end

endmodule
