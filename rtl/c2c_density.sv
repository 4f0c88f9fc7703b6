// Density lookup, ink-matrix prediction and residuals, with the host port of the LUT.
module c2c_density (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [2:0][3:0][7:0]    ink_matrix,
  // HOST PORT
  input  logic                    lut_req,
  input  logic                    lut_we,
  input  logic [8:0]              lut_addr,
  input  logic [29:0]             lut_wdata,
  output logic [29:0]             lut_rdata,
  output logic                    lut_ack,
  // PIXEL STREAM
  input  logic                    proc_start,
  input  logic [1:0]              proc_pos,
  input  logic [1:0][63:0]        line_scan,
  input  logic [3:0][31:0]        line_ref,
  output logic signed [2:0][15:0] op_res,
  // BIST
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  input  logic [8:0]              bist_addr,
  output logic                    bist_fail
);

  // CHANNEL SEQUENCE
  // R, G and B take one cycle each: LUT requests in cycles 1 to 3 after proc_start, products in
  // 1 to 3, predictions in 2 to 4 and read data in 3 to 5, so each residual pairs a read with
  // the prediction of its own channel.
  logic [4:1] chan_pipe;
  logic [1:0] pos;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chan_pipe <= '0;
      pos <= '0;
    end else begin
      chan_pipe <= {chan_pipe[3:1], proc_start};
      if (proc_start)
        pos <= proc_pos;
    end

  // LUT INDEX
  logic [1:0]  scan_pos;
  logic [29:0] scan_pixel;
  logic        pipe_read;
  logic [8:0]  pipe_index;

  assign scan_pos = proc_start ? proc_pos : pos;

  always_comb
    case (scan_pos)
      2'd0:    scan_pixel = line_scan[0][29:0];
      2'd1:    scan_pixel = line_scan[0][61:32];
      2'd2:    scan_pixel = line_scan[1][29:0];
      default: scan_pixel = line_scan[1][61:32];
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pipe_read <= 1'b0;
      pipe_index <= '0;
    end else begin
      pipe_read <= proc_start | chan_pipe[1] | chan_pipe[2];
      if (proc_start)
        pipe_index <= scan_pixel[29:21];
      else if (chan_pipe[1])
        pipe_index <= scan_pixel[19:11];
      else
        pipe_index <= scan_pixel[9:1];
    end

  // HOST REQUEST
  // The host port and the LUT address multiplexer stay out of the pipe_reset domain. Requests
  // come only while the pipeline is idle, so the host wins the port without waiting.
  logic        host_clk;
  logic        host_active;
  logic        host_wait;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [29:0] host_wdata;

  c2c_clock_gate u_host_gate (
    .clk     (clk),
    .enable  (lut_req),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      host_we <= lut_we;
      host_addr <= lut_addr;
      host_wdata <= lut_wdata;
    end

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      host_active <= 1'b0;
      host_wait <= 1'b0;
      lut_ack <= 1'b0;
    end else begin
      host_active <= lut_req;
      host_wait <= host_active;
      lut_ack <= host_wait;
    end

  // LUT
  logic [31:0] lut_word;
  logic        lut_en;
  logic        lut_write;
  logic [8:0]  lut_index;

  assign lut_en = host_active | pipe_read;
  assign lut_write = host_active & host_we;
  assign lut_index = host_active ? host_addr : pipe_index;
  assign lut_rdata = lut_word[29:0];

  c2c_sram_512x32 u_lut (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .en          (lut_en),
    .we          (lut_write),
    .addr        (lut_index),
    .wdata       ({2'b00, host_wdata}),
    .rdata       (lut_word),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // PREDICTION
  // Stage one forms the four products of one channel, stage two adds and rounds them.
  logic [3:0][7:0]  ink_row;
  logic [31:0]      ref_word;
  logic [3:0][15:0] product;
  logic [17:0]      product_sum;
  logic [11:0]      prediction;

  always_comb
    case (pos)
      2'd0:    ref_word = line_ref[0];
      2'd1:    ref_word = line_ref[1];
      2'd2:    ref_word = line_ref[2];
      default: ref_word = line_ref[3];
    endcase

  always_comb
    if (chan_pipe[2])
      ink_row = ink_matrix[1];
    else if (chan_pipe[3])
      ink_row = ink_matrix[2];
    else
      ink_row = ink_matrix[0];

  always_ff @(posedge clk)
    for (int ink = 0; ink < 4; ink++)
      product[ink] <= ink_row[ink] * ref_word[31 - 8 * ink -: 8];

  assign product_sum = 18'(product[0]) + 18'(product[1]) + 18'(product[2]) + 18'(product[3]) + 18'd32;

  always_ff @(posedge clk)
    prediction <= product_sum[17:6];

  // RESIDUALS
  // The residual register shifts every cycle and holds R, G and B together exactly in the cycle
  // in which the operand is sent.
  logic [9:0]               density;
  logic signed [12:0]       difference;
  logic signed [2:0][12:0]  residual;

  always_comb
    if (chan_pipe[3])
      density = lut_word[29:20];
    else if (chan_pipe[4])
      density = lut_word[19:10];
    else
      density = lut_word[9:0];

  assign difference = signed'({3'b000, density}) - signed'({1'b0, prediction});

  always_ff @(posedge clk) begin
    residual[2] <= difference;
    residual[1] <= residual[2];
    residual[0] <= residual[1];
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_res
    assign op_res[channel] = {{3{residual[channel][12]}}, residual[channel]};
  end

endmodule
