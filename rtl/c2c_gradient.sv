// In-track and cross-track gradients of C, M and Y for the operand bus.
module c2c_gradient (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   proc_start,
  input  logic [1:0]             proc_pos,
  input  logic [3:0][31:0]       line_ref,
  input  logic [2:0][31:0]       back_ref,
  input  logic [23:0]            next_ref,
  output logic signed [5:0][8:0] op_grad
);

  // TIMING
  // The gradients are formed three cycles after proc_start, when line n at x+1 has left its
  // macro, and held on the bus until the operand is sent three cycles later.
  logic [3:1] start_pipe;
  logic [1:0] pos;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_pipe <= '0;
      pos <= '0;
    end else begin
      start_pipe <= {start_pipe[2:1], proc_start};
      if (proc_start)
        pos <= proc_pos;
    end

  // NEIGHBOURS
  // The three words of line n-1 hold pixels 0 to 3 of a group, most significant first.
  logic [95:0] back_group;
  logic [23:0] back;
  logic [23:0] right;
  logic [23:0] left;

  assign back_group = {back_ref[0], back_ref[1], back_ref[2]};

  always_comb
    case (pos)
      2'd0: begin
        back = back_group[95:72];
        right = line_ref[1][31:8];
        left = line_ref[3][31:8];
      end
      2'd1: begin
        back = back_group[71:48];
        right = line_ref[2][31:8];
        left = line_ref[0][31:8];
      end
      2'd2: begin
        back = back_group[47:24];
        right = line_ref[3][31:8];
        left = line_ref[1][31:8];
      end
      default: begin
        back = back_group[23:0];
        right = line_ref[0][31:8];
        left = line_ref[2][31:8];
      end
    endcase

  // DIFFERENCES
  logic grad_clk;

  c2c_clock_gate u_gate (
    .clk     (clk),
    .enable  (start_pipe[3]),
    .scan_en (scan_en),
    .gclk    (grad_clk)
  );

  always_ff @(posedge grad_clk)
    for (int ink = 0; ink < 3; ink++) begin
      op_grad[2 * ink] <= {1'b0, next_ref[23 - 8 * ink -: 8]} - {1'b0, back[23 - 8 * ink -: 8]};
      op_grad[2 * ink + 1] <= {1'b0, right[23 - 8 * ink -: 8]} - {1'b0, left[23 - 8 * ink -: 8]};
    end

endmodule
