// Line buffer and central register part around the clearing of enable, with every other unit left free.
module discard_harness #(
  parameter int REQUEST_GAP    = 48,   // core cycles between two request toggles
  parameter int DISCARD_CYCLES = 9,    // cycles of enable clear after which the line buffer is quiet
  parameter int REPLY_LIMIT    = 6,    // cycles from bus_valid to the latest unit reply
  parameter int ROW_FROM       = 1     // cycle of the enable clear from which the idle view must hold
) (
  input  logic        clk,
  input  logic        pipe_reset,
  // HOST REQUESTS AFTER THE SPI SHIFT REGISTER
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  // OTHER UNITS
  input  logic        other_reply_valid,
  input  logic [15:0] other_reply_data,
  input  logic        other_idle,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic [5:0]  unit_events,
  input  logic [7:0]  band_count,
  // LINK RECEIVER
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        pix_page_start,
  input  logic        pix_restart,
  input  logic        pix_cut,
  input  logic        held_word,
  input  logic        held_start,
  input  logic [29:0] pix_scan,
  input  logic [31:0] pix_ref,
  input  logic        line_hold
);

  localparam logic [1:0] EXECUTE = 2'd1;   // c2c_regs state_t
  localparam logic [4:0] ADDR_LINE_ZONES = 5'h06;

  // RESETS
  // The core reset is held in the first cycle only. The pipeline reset is free, as CONTROL can
  // raise pipe_reset at any time.
  logic started = 1'b0;
  logic core_rst_n;
  logic pipe_rst_n;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign core_rst_n = started;
  assign pipe_rst_n = started & ~pipe_reset;

`ifdef NO_PIPE_RESET
  always_comb
    assume (!pipe_reset);
`endif

  // DESIGN
  logic        ack_toggle;
  logic [15:0] rd_data;
  logic        enable;
  logic        link_reset;
  logic        pipe_reset_bit;
  logic        bus_valid;
  logic        bus_write;
  logic [4:0]  bus_address;
  logic [15:0] bus_data;
  logic        bist_start;
  logic        irq;
  logic        front_idle;
  logic        line_reply_valid;
  logic [15:0] line_reply_data;
  logic        resync;
  logic        frame_error;
  logic        pix_ready;
  logic        op_valid;
  logic        op_acc;
  logic [2:0]  op_zone;
  logic        op_zone_end;
  logic        op_line_end;
  logic        band_discard;
  logic        proc_start;
  logic [1:0]  proc_pos;
  logic [3:0][31:0] line_ref;
  logic [2:0][31:0] back_ref;
  logic [1:0][63:0] line_scan;
  logic [23:0] next_ref;
  logic [8:0]  macro_fail;

  c2c_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .rd_data          (rd_data),
    .enable           (enable),
    .link_reset       (link_reset),
    .pipe_reset       (pipe_reset_bit),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_data         (bus_data),
    .reply_valid      (line_reply_valid | other_reply_valid),
    .reply_data       (line_reply_data | other_reply_data),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .pipe_idle        (front_idle & other_idle),
    .ev_band_sent     (unit_events[0]),
    .ev_band_dropped  (unit_events[1]),
    .ev_pivot_failed  (unit_events[2]),
    .ev_interlock     (unit_events[3]),
    .ev_link_overflow (unit_events[4]),
    .ev_frame_error   (unit_events[5] | frame_error),
    .band_count       (band_count),
    .irq              (irq)
  );

  c2c_linebuf u_linebuf (
    .clk            (clk),
    .rst_n          (pipe_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .reply_valid    (line_reply_valid),
    .reply_data     (line_reply_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_line_start (pix_line_start),
    .pix_page_start (pix_page_start),
    .pix_restart    (pix_restart),
    .pix_cut        (pix_cut),
    .held_word      (held_word),
    .held_start     (held_start),
    .pix_scan       (pix_scan),
    .pix_ref        (pix_ref),
    .resync         (resync),
    .frame_error    (frame_error),
    .line_hold      (line_hold),
    .front_idle     (front_idle),
    .op_valid       (op_valid),
    .op_acc         (op_acc),
    .op_zone        (op_zone),
    .op_zone_end    (op_zone_end),
    .op_line_end    (op_line_end),
    .band_discard   (band_discard),
    .proc_start     (proc_start),
    .proc_pos       (proc_pos),
    .line_ref       (line_ref),
    .back_ref       (back_ref),
    .line_scan      (line_scan),
    .next_ref       (next_ref),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_re        (1'b0),
    .bist_data      (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_addr      (9'd0),
    .bist_fail      (macro_fail)
  );

  // REQUEST SPACING
  // Frames never overlap, so two toggles are at least eight spi_sclk periods apart. The toggle
  // resets low with the SPI domain, and the first request may come at once.
  logic [6:0] toggle_age;
  logic       toggle_seen;

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      toggle_age  <= 7'(REQUEST_GAP);
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= req_toggle;
      if (req_toggle != toggle_seen)
        toggle_age <= 7'd1;
      else if (toggle_age != 7'(REQUEST_GAP))
        toggle_age <= toggle_age + 7'd1;
    end

  always_comb
    if (!core_rst_n)
      assume (!req_toggle);
    else if (req_toggle != toggle_seen)
      assume (toggle_age == 7'(REQUEST_GAP));

  // REPLIES OF THE OTHER UNITS
  // Every other unit answers an access of its own once. A LUT read, the slowest, answers five
  // cycles after bus_valid, and one cycle more is allowed.
  logic       other_open;
  logic [2:0] other_age;

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      other_open <= 1'b0;
      other_age  <= '0;
    end else if (bus_valid && (bus_address != ADDR_LINE_ZONES)) begin
      other_open <= 1'b1;
      other_age  <= 3'd1;
    end else if (other_reply_valid) begin
      other_open <= 1'b0;
    end else if (other_open) begin
      other_age  <= other_age + 3'd1;
    end

  always_comb
    if (core_rst_n) begin
      if (other_reply_valid)
        assume (other_open);
      if (other_open && (other_age == 3'(REPLY_LIMIT)))
        assume (other_reply_valid);
    end

  // LINE BUFFER ACTIVITY
  // Everything front_idle covers, the own copy of enable and the cycle of its fall.
  logic line_busy;
  logic discarding;

  assign discarding = u_linebuf.enable_fall | (|u_linebuf.discard_pipe) | u_linebuf.band_discard;
  assign line_busy  = u_linebuf.enable_unit | u_linebuf.enable_seen | u_linebuf.take_d1
                    | u_linebuf.take_d2 | (|u_linebuf.ref_a_en) | (|u_linebuf.ref_b_en)
                    | (|u_linebuf.scan_req) | u_linebuf.end_pending | (|u_linebuf.event_pipe)
                    | u_linebuf.op_valid | discarding;

  // ENABLE CLEAR TIME
  // Cycles for which the central enable has been clear, this one included, saturating.
  logic [6:0] clear_count;
  logic [6:0] clear_now;
  logic       enable_was_set;
  logic       pixel_was_taken;

  assign clear_now = enable ? 7'd0 : ((clear_count == 7'd127) ? 7'd127 : clear_count + 7'd1);

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      clear_count     <= 7'd127;
      enable_was_set  <= 1'b0;
      pixel_was_taken <= 1'b0;
    end else begin
      clear_count     <= clear_now;
      enable_was_set  <= enable_was_set | enable;
      pixel_was_taken <= pixel_was_taken | u_linebuf.take_pixel;
    end

  logic decode_allowed;

  assign decode_allowed = (u_regs.state == EXECUTE) && u_regs.allowed;

  // PROPERTIES
`ifdef CHECK_DECODE
  // A decode that applies the access rules and allows a C access or a BIST start finds the
  // line buffer quiet.
  always_comb
    if (core_rst_n && decode_allowed)
      assert (!line_busy);
`endif

`ifdef CHECK_BOUND
  // The discard of the open band ends within DISCARD_CYCLES of the clearing of enable, and the
  // idle term shows it one cycle later.
  always_comb
    if (core_rst_n) begin
      if (clear_now >= 7'(DISCARD_CYCLES))
        assert (!line_busy);
      if (clear_now >= 7'(DISCARD_CYCLES + 1))
        assert (front_idle);
    end
`endif

`ifdef CHECK_ROW
  // Design review R19 as worded: the central part's idle view means no line buffer activity.
  // The idle view implies enable clear, so ROW_FROM = 1 leaves the property as worded.
  always_comb
    if (core_rst_n && u_regs.idle && (clear_now >= 7'(ROW_FROM)))
      assert (!line_busy);
`endif

`ifdef CHECK_VIEW
  // The central part's idle view is not asserted while the line buffer discards.
  always_comb
    if (core_rst_n && u_regs.idle)
      assert (!discarding);
`endif

`ifdef CHECK_COVER
  // An allowed decode after enable was set and cleared again, and one after the line buffer
  // took link words.
  always_comb
    if (core_rst_n) begin
      cover (decode_allowed && enable_was_set);
      cover (decode_allowed && pixel_was_taken);
    end
`endif

endmodule
