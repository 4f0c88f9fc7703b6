// Central register part: SPI handshake, decode, access rules, status, interrupt and the register bus.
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
  output logic        link_hold,          // link_reset set, or cleared in the cycle before
  output logic        pipe_hold,          // pipe_reset set, or cleared in the cycle before
  output logic        frame_check,
  // REGISTER BUS TO THE UNITS
  output logic        bus_valid,
  output logic        bus_write,
  output logic [4:0]  bus_address,
  output logic [15:0] bus_data,
  input  logic        reply_valid,
  input  logic [15:0] reply_data,
  // UNIT STATUS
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
  localparam logic [6:0] ADDR_LUT_ADDR    = 7'h18;
  localparam logic [6:0] ADDR_LUT_LO      = 7'h19;
  localparam logic [6:0] ADDR_LUT_HI      = 7'h1A;
  localparam logic [6:0] ADDR_LUT_RD_LO   = 7'h1B;
  localparam logic [6:0] ADDR_LUT_RD_HI   = 7'h1C;

  localparam logic [15:0] DESIGN_ID = 16'hC2C2;

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    EXECUTE,
    WAIT_UNIT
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
  logic [15:4] irq_mask;
  logic [11:4] sticky;
  logic [11:4] events;
  logic [11:4] clear_bits;
  logic        bist_pass;
  logic [15:0] read_value;

  logic        write_control;
  logic        write_taken;
  logic        write_command;
  logic        write_status;
  logic        write_irq_mask;
  logic        write_line_zones;
  logic        write_band_height;
  logic        write_solver;
  logic        write_lut_hi;
  logic        write_ink;
  logic        ink_address;
  logic        read_lut;
  logic        unit_address;
  logic        config_access;
  logic        lut_access;
  logic        dispatch;
  logic        refused;
  logic        bist_refused;
  logic        out_of_range;

  // UNIT STATUS INPUTS
  // Registered here as they arrive, so no path from a unit enters the decode or the read
  // multiplexer in the same cycle.
  logic        idle_seen;
  logic        running_seen;
  logic        done_seen;
  logic [11:0] fail_seen;
  logic [7:0]  count_seen;
  logic [5:0]  unit_events;
  logic        reply_seen;
  logic [15:0] reply_data_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      idle_seen       <= 1'b1;
      running_seen    <= 1'b0;
      done_seen       <= 1'b0;
      fail_seen       <= '0;
      count_seen      <= '0;
      unit_events     <= '0;
      reply_seen      <= 1'b0;
      reply_data_seen <= '0;
    end else begin
      idle_seen       <= pipe_idle;
      running_seen    <= bist_running;
      done_seen       <= bist_done;
      fail_seen       <= bist_fail;
      count_seen      <= band_count;
      unit_events     <= {ev_frame_error, ev_link_overflow, ev_interlock, ev_pivot_failed,
                          ev_band_dropped, ev_band_sent};
      reply_seen      <= reply_valid;
      reply_data_seen <= reply_data;
    end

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
  assign ink_address       = (cmd_addr[6:3] == 4'b0010) && (cmd_addr[2:1] != 2'b11);
  assign write_control     = cmd_write && (cmd_addr == ADDR_CONTROL);
  assign write_command     = cmd_write && (cmd_addr == ADDR_COMMAND);
  assign write_status      = cmd_write && (cmd_addr == ADDR_STATUS);
  assign write_irq_mask    = cmd_write && (cmd_addr == ADDR_IRQ_MASK);
  assign write_line_zones  = cmd_write && (cmd_addr == ADDR_LINE_ZONES);
  assign write_band_height = cmd_write && (cmd_addr == ADDR_BAND_HEIGHT);
  assign write_solver      = cmd_write && (cmd_addr == ADDR_SOLVER);
  assign write_lut_hi      = cmd_write && (cmd_addr == ADDR_LUT_HI);
  assign write_ink         = cmd_write && ink_address;
  assign read_lut          = !cmd_write && ((cmd_addr == ADDR_LUT_RD_LO) || (cmd_addr == ADDR_LUT_RD_HI));

  assign lut_access    = write_lut_hi || read_lut;
  assign config_access = write_line_zones || write_band_height || write_solver || write_ink || lut_access;

  // Registers that a unit holds. LUT_WDATA_HI is only written there, and reads 0 here.
  assign unit_address = (cmd_addr == ADDR_LINE_ZONES) || (cmd_addr == ADDR_BAND_HEIGHT)
                     || (cmd_addr == ADDR_SOLVER) || ink_address
                     || (cmd_addr == ADDR_LUT_ADDR) || (cmd_addr == ADDR_LUT_LO)
                     || write_lut_hi || read_lut;

  // Geometry outside its range is refused like a busy write
  assign out_of_range = (write_line_zones && ((cmd_data[3:0] == 4'd0) || (cmd_data[3:0] > 4'd8)))
                     || (write_band_height && ((cmd_data[6:0] < 7'd2) || (cmd_data[6:0] > 7'd64)));

  // The pipeline status arrives two cycles late, and BIST running shows three cycles after
  // bist_start (the controller registers the start at its edge). enable reaches the line
  // buffer and the link receiver one cycle after it is written. Two requests are at least
  // eight spi_sclk periods (48 core cycles) apart, and an idle pipeline with enable clear
  // stays idle, so the late view never lets an access through to a busy unit.
  assign idle    = idle_seen && !enable;
  assign allowed = idle && !running_seen;

  assign dispatch = unit_address && !(config_access && !allowed) && !out_of_range;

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
          if (dispatch)
            state <= WAIT_UNIT;
          else
            state <= WAIT_REQUEST;
        WAIT_UNIT:
          if (reply_seen)
            state <= WAIT_REQUEST;
        default:
          state <= WAIT_REQUEST;
      endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ack_toggle <= 1'b0;
    else if (((state == EXECUTE) && !dispatch) || ((state == WAIT_UNIT) && reply_seen))
      ack_toggle <= ~ack_toggle;

  // REGISTER BUS
  // Address and data follow the held request, and bus_valid marks the one cycle of an access.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_valid   <= 1'b0;
      bus_write   <= 1'b0;
      bus_address <= '0;
      bus_data    <= '0;
    end else begin
      bus_valid   <= (state == EXECUTE) && dispatch;
      bus_write   <= cmd_write;
      bus_address <= cmd_addr[4:0];
      bus_data    <= cmd_data;
    end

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
      enable     <= cmd_data[0] && !running_seen;
      link_reset <= cmd_data[1] && !running_seen;
      pipe_reset <= cmd_data[2] && !running_seen;
    end

  // RESET HOLD TERMS
  // link_reset and pipe_reset clear their synchronizers at once, and the
  // registers of their domains clear during that cycle, as late as their
  // reset trees bring the clear. A hold term is set at the same edge as its
  // bit and cleared one cycle after the bit clears, while the synchronizer
  // still holds the domain in reset, so a term is set only while its domain
  // is in reset or entering it. Registers of other reset domains read the
  // domain through hold masks (c2c_hold_mask, in c2c_core and
  // c2c_offset_tx), which give the domain's reset values while the term is
  // set: those registers take the reset values from the term's register, in
  // the cycle of the assertion too, and not through the clear.
  assign write_taken = (state == EXECUTE) && write_control;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_hold <= 1'b0;
      pipe_hold <= 1'b0;
    end else begin
      link_hold <= link_reset || (write_taken && cmd_data[1] && !running_seen);
      pipe_hold <= pipe_reset || (write_taken && cmd_data[2] && !running_seen);
    end

  // CONTROL[3], frame_check, is taken from every CONTROL write, also while
  // BIST runs and from a write whose other bits are refused: the offset
  // sender reads it only as a frame starts, and no frame starts while BIST
  // runs.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frame_check <= 1'b0;
    else if ((state == EXECUTE) && write_control)
      frame_check <= cmd_data[3];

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

  // STATUS AND INTERRUPT
  assign refused      = (state == EXECUTE) && ((config_access && !allowed) || out_of_range || (write_control && (cmd_data[2:0] != 3'b000) && running_seen));
  assign bist_refused = (state == EXECUTE) && write_command && cmd_data[0] && (!allowed || link_reset || pipe_reset);

  assign events = {unit_events[5:4], bist_refused, refused, unit_events[3:0]};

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

  assign bist_pass = done_seen && (fail_seen == 12'h000);

  // READ DATA
  always_comb begin
    read_value = 16'h0000;
    case (cmd_addr)
      ADDR_ID:          read_value = DESIGN_ID;
      ADDR_CONTROL:     read_value = {12'h000, frame_check, pipe_reset, link_reset, enable};
      ADDR_STATUS:      read_value = {4'h0, sticky, bist_pass, done_seen, running_seen, idle};
      ADDR_IRQ_MASK:    read_value = {irq_mask, 4'h0};
      ADDR_BIST_FAIL:   read_value = {4'h0, fail_seen};
      ADDR_BAND_COUNT:  read_value = {8'h00, count_seen};
      default:          read_value = 16'h0000;
    endcase
  end

  // A refused LUT read and a read of LUT_WDATA_HI answer 0 without a bus access.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rd_data <= '0;
    else if ((state == EXECUTE) && !cmd_write && !dispatch)
      rd_data <= read_value;
    else if ((state == WAIT_UNIT) && reply_seen && !cmd_write)
      rd_data <= reply_data_seen;

endmodule
