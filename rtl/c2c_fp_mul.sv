// FP32 multiplier, three pipeline stages, round to nearest even with flush to +0.
module c2c_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int LEVELS = 8;

  function automatic int rows_at(input int level);
    int n;
    n = 24;
    for (int l = 0; l < level; l++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  // Parallel-prefix carries keep the 48-bit add of stage 2 at six levels.
  function automatic logic [47:0] prefix_add(input logic [47:0] x, input logic [47:0] z);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits = x & z;
    propagate_bits = x ^ z;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int i = 47; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return (x ^ z) ^ {generate_bits[46:0], 1'b0};
  endfunction

  // STAGE 1: PARTIAL PRODUCTS AND CARRY-SAVE TREE
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic        zero_in;
  logic        inf_in;
  logic [47:0] tree [LEVELS][24];

  assign sig_a = {1'b1, a[22:0]};
  assign sig_b = {1'b1, b[22:0]};
  assign zero_in = (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
  assign inf_in = (a[30:23] == 8'd255) || (b[30:23] == 8'd255);

  for (genvar r = 0; r < 24; r++) begin : g_row
    assign tree[0][r] = sig_b[r] ? (48'(sig_a) << r) : 48'd0;
  end

  for (genvar l = 0; l < LEVELS - 1; l++) begin : g_level
    localparam int N = rows_at(l);
    localparam int G = N / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [47:0] x0;
      logic [47:0] x1;
      logic [47:0] x2;
      logic [47:0] carry;
      assign x0 = tree[l][3 * g];
      assign x1 = tree[l][3 * g + 1];
      assign x2 = tree[l][3 * g + 2];
      assign carry = (x0 & x1) | (x0 & x2) | (x1 & x2);
      assign tree[l + 1][2 * g] = x0 ^ x1 ^ x2;
      assign tree[l + 1][2 * g + 1] = {carry[46:0], 1'b0};
    end
    for (genvar r = 3 * G; r < N; r++) begin : g_pass
      assign tree[l + 1][2 * G + r - 3 * G] = tree[l][r];
    end
  end

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_zero;
  logic        s1_inf;

  always_ff @(posedge clk) begin
    s1_sum <= tree[LEVELS - 1][0];
    s1_carry <= tree[LEVELS - 1][1];
    s1_exp <= 10'({2'b00, a[30:23]}) + 10'({2'b00, b[30:23]}) - 10'd127;
    s1_sign <= a[31] ^ b[31];
    s1_zero <= zero_in;
    s1_inf <= inf_in;
  end

  // STAGE 2: CARRY-PROPAGATE ADD AND NORMALIZE
  logic [47:0] product;
  logic [23:0] sig_norm;
  logic        guard;
  logic        sticky;

  assign product = prefix_add(s1_sum, s1_carry);
  assign sig_norm = product[47] ? product[47:24] : product[46:23];
  assign guard = product[47] ? product[23] : product[22];
  assign sticky = product[47] ? (|product[22:0]) : (|product[21:0]);

  logic [23:0] s2_sig;
  logic        s2_guard;
  logic        s2_sticky;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_zero;
  logic        s2_inf;

  always_ff @(posedge clk) begin
    s2_sig <= sig_norm;
    s2_guard <= guard;
    s2_sticky <= sticky;
    s2_exp <= s1_exp + 10'(product[47]);
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
    s2_inf <= s1_inf;
  end

  // STAGE 3: ROUND AND RANGE
  logic [24:0] sig_round;
  logic [9:0]  exp_round;
  logic        round_up;

  assign round_up = s2_guard && (s2_sticky || s2_sig[0]);
  assign sig_round = 25'(s2_sig) + 25'(round_up);
  assign exp_round = s2_exp + 10'(sig_round[24]);

  always_ff @(posedge clk) begin
    if (s2_zero) begin
      y <= 32'd0;
    end else if (s2_inf || (!exp_round[9] && exp_round >= 10'd255)) begin
      y <= {s2_sign, 8'hFF, 23'd0};
    end else if (exp_round[9] || exp_round == 10'd0) begin
      y <= 32'd0;
    end else begin
      y <= {s2_sign, exp_round[7:0], sig_round[24] ? sig_round[23:1] : sig_round[22:0]};
    end
  end

endmodule
