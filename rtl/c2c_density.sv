// Density lookup, ink-matrix prediction and residuals, with the host port of the LUT.
module c2c_density (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  // REGISTER BUS
  input  logic                    bus_valid,
  input  logic                    bus_write,
  input  logic [4:0]              bus_address,
  input  logic [15:0]             bus_data,
  output logic                    reply_valid,
  output logic [15:0]             reply_data,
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

  // SETTINGS
  // The ink matrix and the LUT port registers live here, on the chip reset, behind the unit's
  // end of the register bus.
  localparam logic [4:0] ADDR_LUT_ADDR  = 5'h18;
  localparam logic [4:0] ADDR_LUT_LO    = 5'h19;
  localparam logic [4:0] ADDR_LUT_HI    = 5'h1A;
  localparam logic [4:0] ADDR_LUT_RD_LO = 5'h1B;
  localparam logic [4:0] ADDR_LUT_RD_HI = 5'h1C;

  logic                 access;
  logic                 access_write;
  logic [4:0]           access_address;
  logic [15:0]          access_data;
  logic                 select;
  logic                 ink_hit;
  logic                 setting_hit;
  logic                 answer;
  logic [15:0]          answer_data;
  logic [15:0]          setting;
  logic [15:0]          ink_word [6];
  logic [2:0][3:0][7:0] ink_matrix;
  logic [8:0]           lut_addr;
  logic [15:0]          lut_low;
  logic                 lut_start;
  logic                 lut_ack;

  // INK_RA to INK_BB and LUT_ADDR to LUT_RDATA_HI
  assign select = ((bus_address[4:3] == 2'b10) && (bus_address[2:1] != 2'b11))
               || ((bus_address[4:3] == 2'b11) && (bus_address[2:0] <= 3'd4));

  c2c_config_slice u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .select         (select),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .answer         (answer),
    .answer_data    (answer_data),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  assign ink_hit = (access_address[4:3] == 2'b10) && (access_address[2:1] != 2'b11);
  assign setting_hit = ink_hit || (access_address == ADDR_LUT_ADDR) || (access_address == ADDR_LUT_LO);

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ink_word[0] <= 16'h0840;
      ink_word[1] <= 16'h4002;
      ink_word[2] <= 16'h400A;
      ink_word[3] <= 16'h4008;
      ink_word[4] <= 16'h0C02;
      ink_word[5] <= 16'h4040;
    end else if (access && access_write && ink_hit)
      ink_word[access_address[2:0]] <= access_data;

  // Channel c uses the word pair 2c (C, M) and 2c+1 (Y, K).
  always_comb
    for (int c = 0; c < 3; c++) begin
      ink_matrix[c][0] = ink_word[2 * c][7:0];
      ink_matrix[c][1] = ink_word[2 * c][15:8];
      ink_matrix[c][2] = ink_word[2 * c + 1][7:0];
      ink_matrix[c][3] = ink_word[2 * c + 1][15:8];
    end

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      lut_low <= '0;
    else if (access && access_write && (access_address == ADDR_LUT_LO))
      lut_low <= access_data;

  // The high half write stores the word and steps the address in the same edge.
  assign lut_start = access && (access_write ? (access_address == ADDR_LUT_HI)
                                             : ((access_address == ADDR_LUT_RD_LO) || (access_address == ADDR_LUT_RD_HI)));

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      lut_addr <= '0;
    else if (access && access_write && (access_address == ADDR_LUT_ADDR))
      lut_addr <= access_data[8:0];
    else if (lut_start && access_write)
      lut_addr <= lut_addr + 9'd1;

  always_comb begin
    setting = 16'h0000;
    if (ink_hit)
      setting = ink_word[access_address[2:0]];
    else if (access_address == ADDR_LUT_ADDR)
      setting = {7'h00, lut_addr};
    else if (access_address == ADDR_LUT_LO)
      setting = lut_low;
  end

  // HOST REQUEST
  // The host port and the LUT address multiplexer stay out of the pipe_reset domain. Requests
  // come only while the pipeline is idle, so the host wins the port without waiting.
  logic        host_clk;
  logic        host_active;
  logic        host_wait;
  logic        host_we;
  logic        host_high;
  logic [8:0]  host_addr;
  logic [29:0] host_wdata;

  c2c_clock_gate u_host_gate (
    .clk     (clk),
    .enable  (lut_start),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      host_we <= 1'b0;
      host_high <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      host_we <= access_write;
      host_high <= access_address == ADDR_LUT_RD_HI;
      host_addr <= lut_addr;
      host_wdata <= {access_data[13:0], lut_low};
    end

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      host_active <= 1'b0;
      host_wait <= 1'b0;
      lut_ack <= 1'b0;
    end else begin
      host_active <= lut_start;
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

  // REPLY
  // A LUT access answers once the word is read or written, every other access at once.
  assign answer = (access && setting_hit) || lut_ack;
  assign answer_data = lut_ack ? (host_high ? {2'b00, lut_word[29:16]} : lut_word[15:0]) : setting;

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
