// Ruffe-C2C core: every unit of the estimator, without the pads.
module c2c_core #(
  parameter int LANES = 10
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic [31:0] link_data,
  input  logic [1:0]  link_frame,
  output logic        link_pause,
  output logic        ofs_clk,
  output logic        ofs_strobe,
  output logic [7:0]  ofs_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        bist_done,
  output logic [11:0] bist_fail
);

  // CLOCKS AND RESETS
  logic link_clock;
  logic spi_clock;
  logic scan_enable;
  logic core_rst_n;
  logic pipe_rst_n;
  logic linkc_rst_n;
  logic link_rst_n;
  logic spi_rst_n;
  logic [7:0] ofs_data_func;

  // CONTROL
  logic        enable;
  logic        frame_check;
  logic        link_reset;
  logic        pipe_reset;
  logic        link_hold;
  logic        pipe_hold;

  // HOST
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rd_data;

  // REGISTER BUS
  logic        bus_valid;
  logic        bus_write;
  logic [4:0]  bus_address;
  logic [15:0] bus_data;
  logic        reply_valid;
  logic [15:0] reply_data;
  logic        density_reply_valid;
  logic [15:0] density_reply_data;
  logic        linebuf_reply_valid;
  logic [15:0] linebuf_reply_data;
  logic        mac_reply_valid;
  logic [15:0] mac_reply_data;
  logic        solver_reply_valid;
  logic [15:0] solver_reply_data;
  logic        smoother_reply_valid;
  logic [15:0] smoother_reply_data;

  // BIST
  logic        bist_start;
  logic        bist_running;
  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [8:0]  bist_addr;
  logic [11:0] macro_fail;
  logic [11:0] macro_fail_held;

  // PIXELS
  logic        stop;
  logic        pipe_off;
  logic        pipe_off_held;
  logic        resync;
  logic        resync_held;
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_ready_held;
  logic        pix_line_start;
  logic        pix_page_start;
  logic        pix_restart;
  logic        pix_cut;
  logic        held_word;
  logic        held_start;
  logic        rx_pix_valid;
  logic        rx_pix_line_start;
  logic        rx_pix_page_start;
  logic        rx_pix_restart;
  logic        rx_pix_cut;
  logic        rx_held_word;
  logic        rx_held_start;
  logic [29:0] pix_scan;
  logic [31:0] pix_ref;
  logic        rx_overflow;
  logic        link_overflow;
  logic        line_frame_error;
  logic        line_frame_error_held;
  logic        front_idle;
  logic        front_idle_unit;

  // PROCESSED PIXEL STREAM
  logic        proc_start;
  logic [1:0]  proc_pos;
  logic [3:0][31:0] line_ref;
  logic [2:0][31:0] back_ref;
  logic [1:0][63:0] line_scan;
  logic [23:0] next_ref;

  // OPERAND BUS
  logic        op_valid;
  logic        op_acc;
  logic [2:0]  op_zone;
  logic        op_zone_end;
  logic        op_line_end;
  logic signed [5:0][8:0]  op_grad;
  logic signed [2:0][15:0] op_res;
  logic        band_discard;
  logic        line_hold;

  // BANDS AND RESULTS
  logic        interlock;
  logic        band_dropped;
  logic        interlock_held;
  logic        band_dropped_held;
  logic        mac_idle;
  logic        mac_idle_unit;
  logic        band_ready;
  logic        band_bank;
  logic [3:0]  band_zones;
  logic        solver_done;
  logic        sol_req;
  logic        sol_we;
  logic [8:0]  sol_addr;
  logic [63:0] sol_wdata;
  logic [63:0] sol_rdata;
  logic        res_valid;
  logic [2:0]  res_zone;
  logic [5:0]  res_ok;
  logic signed [5:0][15:0] res_offset;
  logic        res_band_end;
  logic        pivot_failed;
  logic        pivot_failed_held;
  logic        solver_idle;
  logic        solver_idle_unit;

  // OFFSET FRAMES
  logic        frame_ready;
  logic [3:0]  frame_zones;
  logic [5:0]  frame_valid;
  logic [15:0] frame_offset;
  logic        frame_step;
  logic        frame_done;
  logic        smoother_idle;
  logic        smoother_idle_unit;
  logic        band_sent;
  logic [7:0]  band_count;
  logic [7:0]  band_count_held;
  logic        tx_idle;
  logic        port_idle;
  logic        pipe_idle;

  // CLOCK, RESET AND TEST CONTROL
  c2c_clkrst u_clkrst (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .link_clk      (link_clk),
    .spi_sclk      (spi_sclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .link_reset    (link_reset),
    .pipe_reset    (pipe_reset),
    .ofs_data_func (ofs_data_func[3:0]),
    .link_clock    (link_clock),
    .spi_clock     (spi_clock),
    .scan_enable   (scan_enable),
    .core_rst_n    (core_rst_n),
    .pipe_rst_n    (pipe_rst_n),
    .linkc_rst_n   (linkc_rst_n),
    .link_rst_n    (link_rst_n),
    .spi_rst_n     (spi_rst_n),
    .ofs_data_pin  (ofs_data[3:0])
  );

  assign ofs_data[7:4] = ofs_data_func[7:4];

  // HOST INTERFACE
  c2c_spi u_spi (
    .spi_sclk   (spi_clock),
    .spi_rst_n  (spi_rst_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rd_data    (rd_data)
  );

  c2c_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .rd_data          (rd_data),
    .enable           (enable),
    .link_reset       (link_reset),
    .pipe_reset       (pipe_reset),
    .link_hold        (link_hold),
    .pipe_hold        (pipe_hold),
    .frame_check      (frame_check),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_data         (bus_data),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .pipe_idle        (pipe_idle),
    .ev_band_sent     (band_sent),
    .ev_band_dropped  (band_dropped_held),
    .ev_pivot_failed  (pivot_failed_held),
    .ev_interlock     (interlock_held),
    .ev_link_overflow (link_overflow),
    .ev_frame_error   (line_frame_error_held),
    .band_count       (band_count_held),
    .irq              (irq)
  );

  // Each unit's reply is 0 unless it answers, and the units that share SOLVER answer together.
  assign reply_valid = density_reply_valid | linebuf_reply_valid | mac_reply_valid
                     | solver_reply_valid | smoother_reply_valid;
  assign reply_data  = density_reply_data | linebuf_reply_data | mac_reply_data
                     | solver_reply_data | smoother_reply_data;

  // PIPELINE STATE
  // Every idle term is a register of its unit, so the register part sees all of them from
  // the same cycle. The offset port's term is registered here.
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      port_idle <= 1'b1;
    else
      port_idle <= tx_idle;

  assign pipe_idle = front_idle && mac_idle && solver_idle && smoother_idle && port_idle;

  // Link words are discarded while the pipeline is off, under BIST or in reset; the link
  // receiver registers the first two terms at its edge.
  assign stop     = !enable || bist_running;
  assign pipe_off = !pipe_rst_n;

  // HOLD MASKS
  // link_reset and pipe_reset clear their domains at once, through the synchronizer and the
  // domain's reset tree. A unit of another reset domain reads such a domain only through a
  // hold mask, which gives the domain's reset values while its hold term is set (c2c_regs,
  // RESET HOLD TERMS): the term is set at the same edge as the reset bit, so the reading
  // registers take the reset values from the term's register in the cycle of the assertion.
  // The offset sender masks its own loads (c2c_offset_tx). Data registers without reset
  // (pix_scan, pix_ref) need no mask.

  // The link receiver's read side (linkc_rst_n) from the pipe domain. While pipe_hold is set
  // the receiver discards, so it ignores pix_ready and resync.
  c2c_hold_mask #(
    .WIDTH (1),
    .VALUE (1'b1)
  ) u_hold_pipe_off (
    .hold (pipe_hold),
    .d    (pipe_off),
    .q    (pipe_off_held)
  );

  c2c_hold_mask #(
    .WIDTH (2),
    .VALUE (2'b00)
  ) u_hold_rx (
    .hold (pipe_hold),
    .d    ({pix_ready, resync}),
    .q    ({pix_ready_held, resync_held})
  );

  // The line buffer (pipe_rst_n) from the link receiver's read side.
  c2c_hold_mask #(
    .WIDTH (7),
    .VALUE (7'b0)
  ) u_hold_pix (
    .hold (link_hold),
    .d    ({rx_pix_valid, rx_pix_line_start, rx_pix_page_start, rx_pix_restart, rx_pix_cut,
            rx_held_word, rx_held_start}),
    .q    ({pix_valid, pix_line_start, pix_page_start, pix_restart, pix_cut,
            held_word, held_start})
  );

  // The register part (core_rst_n) from the link receiver's read side and from the pipeline.
  c2c_hold_mask #(
    .WIDTH (1),
    .VALUE (1'b0)
  ) u_hold_link_events (
    .hold (link_hold),
    .d    (rx_overflow),
    .q    (link_overflow)
  );

  c2c_hold_mask #(
    .WIDTH (12),
    .VALUE (12'b0)
  ) u_hold_pipe_events (
    .hold (pipe_hold),
    .d    ({band_dropped, pivot_failed, interlock, line_frame_error, band_count}),
    .q    ({band_dropped_held, pivot_failed_held, interlock_held, line_frame_error_held,
            band_count_held})
  );

  c2c_hold_mask #(
    .WIDTH (4),
    .VALUE (4'b1111)
  ) u_hold_idle (
    .hold (pipe_hold),
    .d    ({front_idle_unit, mac_idle_unit, solver_idle_unit, smoother_idle_unit}),
    .q    ({front_idle, mac_idle, solver_idle, smoother_idle})
  );

  // The MBIST controller (core_rst_n) from the compare flops of the pipeline's macros; the
  // LUT's (bit 9) is on the chip reset.
  c2c_hold_mask #(
    .WIDTH (11),
    .VALUE (11'b0)
  ) u_hold_macro_fail (
    .hold (pipe_hold),
    .d    ({macro_fail[11:10], macro_fail[8:0]}),
    .q    ({macro_fail_held[11:10], macro_fail_held[8:0]})
  );

  assign macro_fail_held[9] = macro_fail[9];

  // MEMORY BIST
  c2c_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .running     (bist_running),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .macro_fail  (macro_fail_held)
  );

  // LINK RECEIVER
  c2c_link_rx u_link_rx (
    .link_clk       (link_clock),
    .link_rst_n     (link_rst_n),
    .link_data      (link_data),
    .link_frame     (link_frame),
    .link_pause     (link_pause),
    .clk            (clk_core),
    .rst_n          (linkc_rst_n),
    .scan_en        (scan_enable),
    .stop           (stop),
    .pipe_off       (pipe_off_held),
    .resync         (resync_held),
    .pix_valid      (rx_pix_valid),
    .pix_ready      (pix_ready_held),
    .pix_line_start (rx_pix_line_start),
    .pix_page_start (rx_pix_page_start),
    .pix_restart    (rx_pix_restart),
    .pix_cut        (rx_pix_cut),
    .held_word      (rx_held_word),
    .held_start     (rx_held_start),
    .pix_scan       (pix_scan),
    .pix_ref        (pix_ref),
    .overflow       (rx_overflow)
  );

  // FRONT END
  c2c_linebuf #(
    .LANES (LANES)
  ) u_linebuf (
    .clk            (clk_core),
    .rst_n          (pipe_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_enable),
    .enable         (enable),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .reply_valid    (linebuf_reply_valid),
    .reply_data     (linebuf_reply_data),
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
    .frame_error    (line_frame_error),
    .line_hold      (line_hold),
    .front_idle     (front_idle_unit),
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
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_addr      (bist_addr),
    .bist_fail      (macro_fail[8:0])
  );

  c2c_gradient u_gradient (
    .clk        (clk_core),
    .rst_n      (pipe_rst_n),
    .scan_en    (scan_enable),
    .proc_start (proc_start),
    .proc_pos   (proc_pos),
    .line_ref   (line_ref),
    .back_ref   (back_ref),
    .next_ref   (next_ref),
    .op_grad    (op_grad)
  );

  c2c_density u_density (
    .clk         (clk_core),
    .rst_n       (pipe_rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_enable),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .reply_valid (density_reply_valid),
    .reply_data  (density_reply_data),
    .proc_start  (proc_start),
    .proc_pos    (proc_pos),
    .line_scan   (line_scan),
    .line_ref    (line_ref),
    .op_res      (op_res),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .bist_fail   (macro_fail[9])
  );

  // MAC ARRAY
  c2c_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk          (clk_core),
    .rst_n        (pipe_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_enable),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_address  (bus_address),
    .bus_data     (bus_data),
    .reply_valid  (mac_reply_valid),
    .reply_data   (mac_reply_data),
    .op_valid     (op_valid),
    .op_acc       (op_acc),
    .op_zone      (op_zone),
    .op_zone_end  (op_zone_end),
    .op_line_end  (op_line_end),
    .op_grad      (op_grad),
    .op_res       (op_res),
    .band_discard (band_discard),
    .line_hold    (line_hold),
    .interlock    (interlock),
    .band_dropped (band_dropped),
    .mac_idle     (mac_idle_unit),
    .band_ready   (band_ready),
    .band_bank    (band_bank),
    .band_zones   (band_zones),
    .solver_done  (solver_done),
    .sol_req      (sol_req),
    .sol_we       (sol_we),
    .sol_addr     (sol_addr),
    .sol_wdata    (sol_wdata),
    .sol_rdata    (sol_rdata),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_fail    (macro_fail[11:10])
  );

  // SOLVER
  c2c_solver u_solver (
    .clk          (clk_core),
    .rst_n        (pipe_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_enable),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_address  (bus_address),
    .bus_data     (bus_data),
    .reply_valid  (solver_reply_valid),
    .reply_data   (solver_reply_data),
    .band_ready   (band_ready),
    .band_bank    (band_bank),
    .band_zones   (band_zones),
    .solver_done  (solver_done),
    .sol_req      (sol_req),
    .sol_we       (sol_we),
    .sol_addr     (sol_addr),
    .sol_wdata    (sol_wdata),
    .sol_rdata    (sol_rdata),
    .res_valid    (res_valid),
    .res_zone     (res_zone),
    .res_ok       (res_ok),
    .res_offset   (res_offset),
    .res_band_end (res_band_end),
    .pivot_failed (pivot_failed),
    .solver_idle  (solver_idle_unit)
  );

  // SMOOTHER AND OFFSET PORT
  c2c_smoother u_smoother (
    .clk           (clk_core),
    .rst_n         (pipe_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_enable),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_address   (bus_address),
    .bus_data      (bus_data),
    .reply_valid   (smoother_reply_valid),
    .reply_data    (smoother_reply_data),
    .res_valid     (res_valid),
    .res_zone      (res_zone),
    .res_ok        (res_ok),
    .res_offset    (res_offset),
    .res_band_end  (res_band_end),
    .frame_ready   (frame_ready),
    .frame_zones   (frame_zones),
    .frame_valid   (frame_valid),
    .frame_offset  (frame_offset),
    .frame_step    (frame_step),
    .frame_done    (frame_done),
    .smoother_idle (smoother_idle_unit)
  );

  c2c_offset_tx u_offset_tx (
    .clk          (clk_core),
    .core_rst_n   (core_rst_n),
    .pipe_rst_n   (pipe_rst_n),
    .pipe_hold    (pipe_hold),
    .bist_running (bist_running),
    .frame_check  (frame_check),
    .ofs_clk      (ofs_clk),
    .ofs_strobe   (ofs_strobe),
    .ofs_data     (ofs_data_func),
    .band_sent    (band_sent),
    .band_count   (band_count),
    .tx_idle      (tx_idle),
    .frame_ready  (frame_ready),
    .frame_zones  (frame_zones),
    .frame_valid  (frame_valid),
    .frame_offset (frame_offset),
    .frame_step   (frame_step),
    .frame_done   (frame_done)
  );

endmodule
