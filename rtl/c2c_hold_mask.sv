// Hold mask: passes a signal from another reset domain, or that signal's
// reset value while the domain's hold term is set (c2c_regs, RESET HOLD
// TERMS). Each bit is one kit cell, kept through synthesis, so that the mask
// stays a gate of its own on every path from the other domain.
module c2c_hold_mask #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0     // reset value of each bit
) (
  input  logic             hold,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_one
      (* keep *)
      sg13g2_or2_1 u_cell (
        .A (d[bit_index]),
        .B (hold),
        .X (q[bit_index])
      );
    end else begin : g_zero
      // Y = !(A | !B_N) = d & !hold
      (* keep *)
      sg13g2_nor2b_1 u_cell (
        .A   (hold),
        .B_N (d[bit_index]),
        .Y   (q[bit_index])
      );
    end
  end

endmodule
