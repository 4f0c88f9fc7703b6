// FP32 adder, three pipeline stages, round to nearest even with flush to +0.
module c2c_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // Parallel-prefix carries keep the aligned add of stage 2 at five levels.
  function automatic logic [27:0] prefix_add(input logic [27:0] x, input logic [27:0] z, input logic carry_in);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    generate_bits = x & z;
    propagate_bits = x ^ z;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 28; span = span * 2) begin
      for (int i = 27; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return (x ^ z) ^ {generate_bits[26:0], carry_in};
  endfunction

  // Magnitude order from the prefix carry of a - b, clear when b is larger.
  function automatic logic no_borrow(input logic [30:0] x, input logic [30:0] z);
    logic [30:0] generate_bits;
    logic [30:0] propagate_bits;
    generate_bits = x & ~z;
    propagate_bits = x ^ ~z;
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    for (int span = 1; span < 31; span = span * 2) begin
      for (int i = 30; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return generate_bits[30];
  endfunction

  // STAGE 1: ORDER BY MAGNITUDE
  logic [30:0] mag_a;
  logic [30:0] mag_b;
  logic        swap;
  logic [30:0] mag_big;
  logic [30:0] mag_small;
  logic [7:0]  exp_diff;
  logic        inf_a;
  logic        inf_b;

  assign mag_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign mag_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign swap = !no_borrow(mag_a, mag_b);
  assign mag_big = swap ? mag_b : mag_a;
  assign mag_small = swap ? mag_a : mag_b;
  assign exp_diff = swap ? (mag_b[30:23] - mag_a[30:23]) : (mag_a[30:23] - mag_b[30:23]);
  assign inf_a = a[30:23] == 8'd255;
  assign inf_b = b[30:23] == 8'd255;

  logic [23:0] s1_sig_big;
  logic [23:0] s1_sig_small;
  logic [7:0]  s1_exp;
  logic [7:0]  s1_diff;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_sig_big <= {mag_big[30:23] != 8'd0, mag_big[22:0]};
    s1_sig_small <= {mag_small[30:23] != 8'd0, mag_small[22:0]};
    s1_exp <= mag_big[30:23];
    s1_diff <= exp_diff;
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
    s1_inf <= inf_a || inf_b;
    s1_inf_sign <= inf_a ? a[31] : b[31];
  end

  // STAGE 2: ALIGN AND ADD
  logic [4:0]  shift;
  logic        shift_out;
  logic [26:0] aligned;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [27:0] addend;
  logic [27:0] sum;

  assign shift_out = s1_diff > 8'd26;
  assign shift = shift_out ? 5'd27 : s1_diff[4:0];
  assign aligned = {s1_sig_small, 3'b000} >> shift;
  assign lost_mask = ~(27'h7FFFFFF << shift);
  assign sticky = |({s1_sig_small, 3'b000} & lost_mask);
  assign addend = {1'b0, aligned[26:1], aligned[0] | sticky};
  assign sum = prefix_add({1'b0, s1_sig_big, 3'b000}, s1_subtract ? ~addend : addend, s1_subtract);

  logic [27:0] s2_sum;
  logic [7:0]  s2_exp;
  logic        s2_sign;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_exp <= s1_exp;
    s2_sign <= s1_sign;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: NORMALIZE, ROUND AND RANGE
  // A left shift of two or more only follows a cancellation that was exact,
  // so the rounding path sees at most one position of shift.
  logic [4:0]  lead_zeros;
  logic [26:0] cancel_norm;
  logic [23:0] near_sig;
  logic        near_guard;
  logic        near_sticky;
  logic [24:0] near_round;
  logic        round_up;
  logic [9:0]  exp_near;
  logic [9:0]  exp_cancel;
  logic [9:0]  exp_out;
  logic [22:0] man_out;
  logic        big_shift;

  always_comb begin
    lead_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (s2_sum[i]) begin
        lead_zeros = 5'(26 - i);
      end
    end
  end

  assign big_shift = !s2_sum[27] && !s2_sum[26] && !s2_sum[25];
  assign cancel_norm = s2_sum[26:0] << lead_zeros;

  always_comb begin
    if (s2_sum[27]) begin
      near_sig = s2_sum[27:4];
      near_guard = s2_sum[3];
      near_sticky = |s2_sum[2:0];
    end else if (s2_sum[26]) begin
      near_sig = s2_sum[26:3];
      near_guard = s2_sum[2];
      near_sticky = |s2_sum[1:0];
    end else begin
      near_sig = s2_sum[25:2];
      near_guard = s2_sum[1];
      near_sticky = s2_sum[0];
    end
  end

  assign round_up = near_guard && (near_sticky || near_sig[0]);
  assign near_round = 25'(near_sig) + 25'(round_up);
  // Both exponents of the rounding path and their range checks are formed
  // beside the increment, which then only selects.
  logic [9:0]  exp_base;
  logic [9:0]  exp_carry;
  logic        flush;
  logic        overflow;

  assign exp_base = 10'(s2_exp) + 10'(s2_sum[27]) - 10'(!s2_sum[27] && !s2_sum[26]);
  assign exp_carry = exp_base + 10'd1;
  assign exp_cancel = 10'(s2_exp) - 10'(lead_zeros);
  assign exp_near = near_round[24] ? exp_carry : exp_base;
  assign exp_out = big_shift ? exp_cancel : exp_near;
  assign man_out = big_shift ? cancel_norm[25:3] : near_round[22:0];

  always_comb begin
    if (big_shift) begin
      flush = exp_cancel[9] || (exp_cancel == 10'd0) || (s2_sum == 28'd0);
      overflow = 1'b0;
    end else if (near_round[24]) begin
      flush = exp_carry[9] || (exp_carry == 10'd0);
      overflow = !exp_carry[9] && (exp_carry >= 10'd255);
    end else begin
      flush = exp_base[9] || (exp_base == 10'd0);
      overflow = !exp_base[9] && (exp_base >= 10'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_inf) begin
      y <= {s2_inf_sign, 8'hFF, 23'd0};
    end else if (flush) begin
      y <= 32'd0;
    end else if (overflow) begin
      y <= {s2_sign, 8'hFF, 23'd0};
    end else begin
      y <= {s2_sign, exp_out[7:0], man_out};
    end
  end

endmodule
