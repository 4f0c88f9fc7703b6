// Central register part alone, every input free: each reset bit's hold term
// is set in every cycle in which the bit is set (c2c_regs, RESET HOLD TERMS).
// The reset assertion check (flow/reset_arcs.tcl) holds a bit's term at 1
// while it times that bit's assertion, and rests on this property.
module reset_hold_harness (
  input  logic        clk,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  input  logic        reply_valid,
  input  logic [15:0] reply_data,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        pipe_idle,
  input  logic [5:0]  unit_events,
  input  logic [7:0]  band_count
);

  // The core reset is held in the first cycle only.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  logic        ack_toggle;
  logic [15:0] rd_data;
  logic        enable;
  logic        link_reset;
  logic        pipe_reset;
  logic        link_hold;
  logic        pipe_hold;
  logic        frame_check;
  logic        bus_valid;
  logic        bus_write;
  logic [4:0]  bus_address;
  logic [15:0] bus_data;
  logic        bist_start;
  logic        irq;

  c2c_regs u_regs (
    .clk              (clk),
    .rst_n            (started),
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
    .ev_band_sent     (unit_events[0]),
    .ev_band_dropped  (unit_events[1]),
    .ev_pivot_failed  (unit_events[2]),
    .ev_interlock     (unit_events[3]),
    .ev_link_overflow (unit_events[4]),
    .ev_frame_error   (unit_events[5]),
    .band_count       (band_count),
    .irq              (irq)
  );

  // PROPERTY
  always_comb begin
    assert (!link_reset || link_hold);
    assert (!pipe_reset || pipe_hold);
  end

  // The terms also clear: one cycle after the bit, and never while it is set.
  logic link_reset_past = 1'b0;
  logic pipe_reset_past = 1'b0;

  always_ff @(posedge clk) begin
    link_reset_past <= link_reset;
    pipe_reset_past <= pipe_reset;
  end

  always_comb
    if (started) begin
      assert (link_hold == (link_reset || link_reset_past));
      assert (pipe_hold == (pipe_reset || pipe_reset_past));
    end

  // Not vacuous: each bit rises and falls.
  always_ff @(posedge clk) begin
    cover (started && link_reset && !link_reset_past);
    cover (started && pipe_reset && !pipe_reset_past);
    cover (started && !pipe_reset && pipe_reset_past);
  end

endmodule
