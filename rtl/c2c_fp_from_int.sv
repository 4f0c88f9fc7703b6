// Signed 40-bit integer to FP32 in two pipeline stages, or an FP32 word passed through.
module c2c_fp_from_int (
  input  logic        clk,
  input  logic [39:0] value,             // two's complement, or FP32 in [31:0] when pass is 1
  input  logic        pass,
  output logic [31:0] y
);

  // STAGE 1: MAGNITUDE AND LEADING ZEROS
  logic        negative;
  logic [39:0] magnitude;
  logic [5:0]  lead_zeros;

  logic [39:0] lower_ones;

  // Negation flips every bit above the lowest one, found by a prefix OR.
  always_comb begin
    lower_ones = {value[38:0], 1'b0};
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        lower_ones[i] = lower_ones[i] | lower_ones[i - span];
      end
    end
  end

  assign negative = value[39] && !pass;
  assign magnitude = value ^ (lower_ones & {40{negative}});

  always_comb begin
    lead_zeros = 6'd40;
    for (int i = 0; i < 40; i++) begin
      if (magnitude[i]) begin
        lead_zeros = 6'(39 - i);
      end
    end
  end

  logic [39:0] s1_magnitude;
  logic [5:0]  s1_lead_zeros;
  logic        s1_negative;
  logic        s1_pass;

  always_ff @(posedge clk) begin
    s1_magnitude <= magnitude;
    s1_lead_zeros <= lead_zeros;
    s1_negative <= negative;
    s1_pass <= pass;
  end

  // STAGE 2: NORMALIZE AND ROUND
  logic [39:0] normalized;
  logic        round_up;
  logic [24:0] sig_round;
  logic [7:0]  exponent;

  assign normalized = s1_magnitude << s1_lead_zeros;
  assign round_up = normalized[15] && ((|normalized[14:0]) || normalized[16]);
  assign sig_round = 25'(normalized[39:16]) + 25'(round_up);
  assign exponent = 8'd166 - 8'(s1_lead_zeros) + 8'(sig_round[24]);

  always_ff @(posedge clk) begin
    if (s1_pass) begin
      y <= s1_magnitude[31:0];
    end else if (s1_lead_zeros[5] && s1_lead_zeros[3]) begin
      y <= 32'd0;
    end else begin
      y <= {s1_negative, exponent, sig_round[24] ? sig_round[23:1] : sig_round[22:0]};
    end
  end

endmodule
