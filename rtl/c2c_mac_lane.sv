// One MAC lane with its two-stage multiplier, adder and accumulator pair per phase.
module c2c_mac_lane #(
  parameter int LANES = 10,
  parameter int LANE = 0,
  localparam int PHASES = (39 + LANES - 1) / LANES
) (
  input  logic                           clk,
  input  logic [PHASES-1:0]              acc_clk,       // gated, one a phase
  input  logic                           shadow_clk,    // gated, zone hand-over
  input  logic signed [5:0][8:0]         grad,
  input  logic signed [2:0][15:0]        res,
  input  logic [PHASES-1:0]              operand_sel,   // one-hot, none for a pixel that adds nothing
  input  logic [PHASES-1:0]              acc_keep,      // one-hot a cycle ahead of the add, none for a zone's first pixel
  output logic signed [PHASES-1:0][32:0] shadow_sum
);

  // PRODUCT TABLE
  function automatic int gradient_index(int p);
    int row_end;
    row_end = 0;
    if (p >= 21)
      return (p - 21) / 3;
    for (int a = 0; a < 6; a++) begin
      row_end = row_end + 6 - a;
      if (p < row_end)
        return a;
    end
    return 0;
  endfunction

  function automatic int partner_index(int p);
    int row_start;
    row_start = 0;
    if (p >= 21)
      return (p - 21) % 3;
    for (int a = 0; a < 6; a++) begin
      if (p < row_start + 6 - a)
        return a + p - row_start;
      row_start = row_start + 6 - a;
    end
    return 0;
  endfunction

  // OPERAND SELECT
  logic signed [8:0]  factor_a;
  logic signed [15:0] factor_b;

  always_comb begin
    factor_a = '0;
    factor_b = '0;
    for (int k = 0; k < PHASES; k++) begin
      if (k * LANES + LANE < 21) begin
        if (operand_sel[k]) begin
          factor_a = factor_a | grad[gradient_index(k * LANES + LANE)];
          factor_b = factor_b | 16'(signed'(grad[partner_index(k * LANES + LANE)]));
        end
      end else if (k * LANES + LANE < 39) begin
        if (operand_sel[k]) begin
          factor_a = factor_a | grad[gradient_index(k * LANES + LANE)];
          factor_b = factor_b | res[partner_index(k * LANES + LANE)];
        end
      end
    end
  end

  // MULTIPLY STAGE 1
  // Radix-4 Booth rows of the 9-bit factor, reduced to a sum and a carry word in three
  // carry-save levels. Row 5 holds the +1 of each negated row.
  function automatic logic [1:0][24:0] carry_save(logic [24:0] x, logic [24:0] y, logic [24:0] z);
    logic [24:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return {x ^ y ^ z, carry[23:0], 1'b0};
  endfunction

  logic [9:-1]       booth_bits;
  logic [4:0]        booth_one;
  logic [4:0]        booth_two;
  logic [4:0]        booth_neg;
  logic [4:0][16:0]  booth_magnitude;
  logic [5:0][24:0]  rows;
  logic [24:0]       sum1;
  logic [24:0]       carry1;
  logic [24:0]       sum2;
  logic [24:0]       carry2;
  logic [24:0]       sum3;
  logic [24:0]       carry3;
  logic [24:0]       sum4;
  logic [24:0]       carry4;
  logic [24:0]       partial_sum;
  logic [24:0]       partial_carry;

  assign booth_bits = {factor_a[8], factor_a, 1'b0};

  always_comb begin
    rows[5] = '0;
    for (int i = 0; i < 5; i++) begin
      booth_one[i] = booth_bits[2*i] ^ booth_bits[2*i-1];
      booth_two[i] = (booth_bits[2*i+1] & ~booth_bits[2*i] & ~booth_bits[2*i-1])
                   | (~booth_bits[2*i+1] & booth_bits[2*i] & booth_bits[2*i-1]);
      booth_neg[i] = booth_bits[2*i+1];
      booth_magnitude[i] = ({17{booth_one[i]}} & 17'(factor_b)) | ({17{booth_two[i]}} & {factor_b, 1'b0});
      rows[i] = 25'(signed'(booth_magnitude[i] ^ {17{booth_neg[i]}})) << (2 * i);
      rows[5][2*i] = booth_neg[i];
    end
  end

  assign {sum1, carry1} = carry_save(rows[0], rows[1], rows[2]);
  assign {sum2, carry2} = carry_save(rows[3], rows[4], rows[5]);
  assign {sum3, carry3} = carry_save(sum1, carry1, sum2);
  assign {sum4, carry4} = carry_save(sum3, carry3, carry2);

  always_ff @(posedge clk) begin
    partial_sum <= sum4;
    partial_carry <= carry4;
  end

  // MULTIPLY STAGE 2
  logic signed [24:0] product;

  always_ff @(posedge clk)
    product <= partial_sum + partial_carry;

  // ACCUMULATE
  // The old sum is picked and registered a cycle ahead of the add, so the
  // phase select and the 33-bit adder do not share a cycle. This is safe
  // because a phase's accumulator is written at most once every PHASES cycles.
  logic signed [PHASES-1:0][32:0] acc_value;
  logic signed [32:0] acc_pick;
  logic signed [32:0] acc_old;
  logic signed [32:0] acc_new;

  always_comb begin
    acc_pick = '0;
    for (int k = 0; k < PHASES; k++)
      if (acc_keep[k])
        acc_pick = acc_pick | acc_value[k];
  end

  always_ff @(posedge clk)
    acc_old <= acc_pick;

  assign acc_new = acc_old + 33'(product);

  // ACCUMULATORS AND HAND-OVER COPIES
  // S sums of one zone line fit 26 bits and T sums 33 bits.
  for (genvar k = 0; k < PHASES; k++) begin : g_phase
    localparam int P = k * LANES + LANE;
    localparam int WIDTH = (P < 21) ? 26 : 33;
    if (P < 39) begin : g_sum
      logic signed [WIDTH-1:0] acc;
      logic signed [WIDTH-1:0] copy;

      always_ff @(posedge acc_clk[k])
        acc <= acc_new[WIDTH-1:0];

      always_ff @(posedge shadow_clk)
        copy <= acc;

      assign acc_value[k] = 33'(acc);
      assign shadow_sum[k] = 33'(copy);
    end else begin : g_idle
      assign acc_value[k] = '0;
      assign shadow_sum[k] = '0;
    end
  end

endmodule
