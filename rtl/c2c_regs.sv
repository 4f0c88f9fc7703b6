// Register file, status, interrupt and access rules on the core clock.
module c2c_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_toggle,
  output logic [15:0] rd_data,
  output logic        enable,
  output logic        link_reset,
  output logic        pipe_reset,
  output logic [3:0]  line_zones,
  output logic [6:0]  band_height,
  output logic [2:0]  smooth_shift,
  output logic [4:0]  pivot_shift,
  output logic [2:0][3:0][7:0] ink_matrix,
  output logic        lut_req,
  output logic        lut_we,
  output logic [8:0]  lut_addr,
  output logic [29:0] lut_wdata,
  input  logic [29:0] lut_rdata,
  input  logic        lut_ack,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        pipe_idle,
  input  logic        ev_band_sent,
  input  logic        ev_band_dropped,
  input  logic        ev_pivot_failed,
  input  logic        ev_interlock,
  input  logic        ev_link_overflow,
  input  logic        ev_frame_error,
  input  logic [7:0]  band_count,
  output logic        irq
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_COMMAND     = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0] ADDR_BIST_FAIL   = 7'h05;
  localparam logic [6:0] ADDR_LINE_ZONES  = 7'h06;
  localparam logic [6:0] ADDR_BAND_HEIGHT = 7'h07;
  localparam logic [6:0] ADDR_SOLVER      = 7'h08;
  localparam logic [6:0] ADDR_BAND_COUNT  = 7'h09;
  localparam logic [6:0] ADDR_INK_RA      = 7'h10;
  localparam logic [6:0] ADDR_INK_RB      = 7'h11;
  localparam logic [6:0] ADDR_INK_GA      = 7'h12;
  localparam logic [6:0] ADDR_INK_GB      = 7'h13;
  localparam logic [6:0] ADDR_INK_BA      = 7'h14;
  localparam logic [6:0] ADDR_INK_BB      = 7'h15;
  localparam logic [6:0] ADDR_LUT_ADDR    = 7'h18;
  localparam logic [6:0] ADDR_LUT_LO      = 7'h19;
  localparam logic [6:0] ADDR_LUT_HI      = 7'h1A;
  localparam logic [6:0] ADDR_LUT_RD_LO   = 7'h1B;
  localparam logic [6:0] ADDR_LUT_RD_HI   = 7'h1C;

  localparam logic [15:0] DESIGN_ID = 16'hC2C1;

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    EXECUTE,
    WAIT_LUT
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic        cmd_write;
  logic [6:0]  cmd_addr;
  logic [15:0] cmd_data;
  logic        idle;
  logic        allowed;
  logic [15:0] ink_word [6];
  logic [15:4] irq_mask;
  logic [11:4] sticky;
  logic [11:4] events;
  logic [11:4] clear_bits;
  logic        bist_pass;
  logic [15:0] read_value;
  logic [15:0] lut_low;

  logic write_control;
  logic write_command;
  logic write_status;
  logic write_irq_mask;
  logic write_line_zones;
  logic write_band_height;
  logic write_solver;
  logic write_lut_addr;
  logic write_lut_lo;
  logic write_lut_hi;
  logic write_ink;
  logic read_lut;
  logic config_access;
  logic lut_access;
  logic refused;
  logic bist_refused;
  logic out_of_range;

  // REQUEST CAPTURE
  c2c_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign req_new = (state == WAIT_REQUEST) && (req_sync != req_seen);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      req_seen  <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr  <= '0;
      cmd_data  <= '0;
    end else if (req_new) begin
      req_seen  <= req_sync;
      cmd_write <= req_write;
      cmd_addr  <= req_addr;
      cmd_data  <= req_wdata;
    end

  // DECODE
  assign write_control     = cmd_write && (cmd_addr == ADDR_CONTROL);
  assign write_command     = cmd_write && (cmd_addr == ADDR_COMMAND);
  assign write_status      = cmd_write && (cmd_addr == ADDR_STATUS);
  assign write_irq_mask    = cmd_write && (cmd_addr == ADDR_IRQ_MASK);
  assign write_line_zones  = cmd_write && (cmd_addr == ADDR_LINE_ZONES);
  assign write_band_height = cmd_write && (cmd_addr == ADDR_BAND_HEIGHT);
  assign write_solver      = cmd_write && (cmd_addr == ADDR_SOLVER);
  assign write_lut_addr    = cmd_write && (cmd_addr == ADDR_LUT_ADDR);
  assign write_lut_lo      = cmd_write && (cmd_addr == ADDR_LUT_LO);
  assign write_lut_hi      = cmd_write && (cmd_addr == ADDR_LUT_HI);
  assign write_ink         = cmd_write && (cmd_addr[6:3] == 4'b0010) && (cmd_addr[2:1] != 2'b11);
  assign read_lut          = !cmd_write && ((cmd_addr == ADDR_LUT_RD_LO) || (cmd_addr == ADDR_LUT_RD_HI));

  assign lut_access    = write_lut_hi || read_lut;
  assign config_access = write_line_zones || write_band_height || write_solver || write_ink || lut_access;

  // Geometry outside its range is refused like a busy write
  assign out_of_range = (write_line_zones && ((cmd_data[3:0] == 4'd0) || (cmd_data[3:0] > 4'd8)))
                     || (write_band_height && ((cmd_data[6:0] < 7'd2) || (cmd_data[6:0] > 7'd64)));

  assign idle    = pipe_idle;
  assign allowed = idle && !bist_running;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      state <= WAIT_REQUEST;
    else
      case (state)
        WAIT_REQUEST:
          if (req_new)
            state <= EXECUTE;
        EXECUTE:
          if (lut_access && allowed)
            state <= WAIT_LUT;
          else
            state <= WAIT_REQUEST;
        WAIT_LUT:
          if (lut_ack)
            state <= WAIT_REQUEST;
        default:
          state <= WAIT_REQUEST;
      endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ack_toggle <= 1'b0;
    else if (((state == EXECUTE) && !(lut_access && allowed)) || ((state == WAIT_LUT) && lut_ack))
      ack_toggle <= ~ack_toggle;

  // CONTROL
  // Setting enable or a reset bit is refused while BIST runs, because most of
  // the macro wrappers' read and compare flops sit in the pipe reset domain.
  // Clearing a bit is always taken.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable     <= 1'b0;
      link_reset <= 1'b0;
      pipe_reset <= 1'b0;
    end else if ((state == EXECUTE) && write_control) begin
      enable     <= cmd_data[0] && !bist_running;
      link_reset <= cmd_data[1] && !bist_running;
      pipe_reset <= cmd_data[2] && !bist_running;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= (state == EXECUTE) && write_command && cmd_data[0] && allowed && !link_reset && !pipe_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      irq_mask <= '0;
    else if ((state == EXECUTE) && write_irq_mask)
      irq_mask <= cmd_data[15:4];

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      line_zones <= 4'd8;
    else if ((state == EXECUTE) && write_line_zones && allowed && !out_of_range)
      line_zones <= cmd_data[3:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      band_height <= 7'd64;
    else if ((state == EXECUTE) && write_band_height && allowed && !out_of_range)
      band_height <= cmd_data[6:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      smooth_shift <= 3'd2;
      pivot_shift  <= 5'd20;
    end else if ((state == EXECUTE) && write_solver && allowed) begin
      smooth_shift <= cmd_data[2:0];
      pivot_shift  <= cmd_data[12:8];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ink_word[0] <= 16'h0840;
      ink_word[1] <= 16'h4002;
      ink_word[2] <= 16'h400A;
      ink_word[3] <= 16'h4008;
      ink_word[4] <= 16'h0C02;
      ink_word[5] <= 16'h4040;
    end else if ((state == EXECUTE) && write_ink && allowed)
      ink_word[cmd_addr[2:0]] <= cmd_data;

  // Channel c uses the word pair 2c (C, M) and 2c+1 (Y, K).
  always_comb
    for (int c = 0; c < 3; c++) begin
      ink_matrix[c][0] = ink_word[2 * c][7:0];
      ink_matrix[c][1] = ink_word[2 * c][15:8];
      ink_matrix[c][2] = ink_word[2 * c + 1][7:0];
      ink_matrix[c][3] = ink_word[2 * c + 1][15:8];
    end

  // LUT PORT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lut_low <= '0;
    else if ((state == EXECUTE) && write_lut_lo)
      lut_low <= cmd_data;

  // The high half write stores the word and then steps the address.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lut_addr <= '0;
    else if ((state == EXECUTE) && write_lut_addr)
      lut_addr <= cmd_data[8:0];
    else if ((state == WAIT_LUT) && lut_ack && cmd_write)
      lut_addr <= lut_addr + 9'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lut_req <= 1'b0;
    else
      lut_req <= (state == EXECUTE) && lut_access && allowed;

  assign lut_we    = cmd_write;
  assign lut_wdata = {cmd_data[13:0], lut_low};

  // STATUS AND INTERRUPT
  assign refused      = (state == EXECUTE) && ((config_access && !allowed) || out_of_range || (write_control && (cmd_data[2:0] != 3'b000) && bist_running));
  assign bist_refused = (state == EXECUTE) && write_command && cmd_data[0] && (!allowed || link_reset || pipe_reset);

  assign events = {ev_frame_error, ev_link_overflow, bist_refused, refused,
                   ev_interlock, ev_pivot_failed, ev_band_dropped, ev_band_sent};

  assign clear_bits = ((state == EXECUTE) && write_status) ? cmd_data[11:4] : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sticky <= '0;
    else
      sticky <= (sticky & ~clear_bits) | events;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(sticky & irq_mask[11:4]);

  assign bist_pass = bist_done && (bist_fail == 12'h000);

  // READ DATA
  always_comb begin
    read_value = 16'h0000;
    case (cmd_addr)
      ADDR_ID:          read_value = DESIGN_ID;
      ADDR_CONTROL:     read_value = {13'h0000, pipe_reset, link_reset, enable};
      ADDR_STATUS:      read_value = {4'h0, sticky, bist_pass, bist_done, bist_running, idle};
      ADDR_IRQ_MASK:    read_value = {irq_mask, 4'h0};
      ADDR_BIST_FAIL:   read_value = {4'h0, bist_fail};
      ADDR_LINE_ZONES:  read_value = {12'h000, line_zones};
      ADDR_BAND_HEIGHT: read_value = {9'h000, band_height};
      ADDR_SOLVER:      read_value = {3'h0, pivot_shift, 5'h00, smooth_shift};
      ADDR_BAND_COUNT:  read_value = {8'h00, band_count};
      ADDR_INK_RA:      read_value = ink_word[0];
      ADDR_INK_RB:      read_value = ink_word[1];
      ADDR_INK_GA:      read_value = ink_word[2];
      ADDR_INK_GB:      read_value = ink_word[3];
      ADDR_INK_BA:      read_value = ink_word[4];
      ADDR_INK_BB:      read_value = ink_word[5];
      ADDR_LUT_ADDR:    read_value = {7'h00, lut_addr};
      ADDR_LUT_LO:      read_value = lut_low;
      default:          read_value = 16'h0000;
    endcase
  end

  // A refused LUT read answers 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rd_data <= '0;
    else if ((state == EXECUTE) && !cmd_write)
      rd_data <= read_lut ? 16'h0000 : read_value;
    else if ((state == WAIT_LUT) && lut_ack && !cmd_write)
      rd_data <= (cmd_addr == ADDR_LUT_RD_LO) ? lut_rdata[15:0] : {2'b00, lut_rdata[29:16]};

endmodule
