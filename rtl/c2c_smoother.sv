// First-order smoothing of the 48 zone offsets, held in a rotating ring.
module c2c_smoother (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // register bus
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [4:0]  bus_address,
  input  logic [15:0] bus_data,
  output logic        reply_valid,
  output logic [15:0] reply_data,
  // solver results
  input  logic        res_valid,
  input  logic [2:0]  res_zone,
  input  logic [5:0]  res_ok,
  input  logic signed [5:0][15:0] res_offset,
  input  logic        res_band_end,
  // frame source for c2c_offset_tx
  output logic        frame_ready,           // states complete, zone 0 at the head
  output logic [3:0]  frame_zones,
  output logic [5:0]  frame_valid,           // valid bits of the zone at the head
  output logic [15:0] frame_offset,          // offset at the head
  input  logic        frame_step,            // rotate the ring by one offset
  input  logic        frame_done,
  output logic        smoother_idle
);

  localparam int ENTRIES = 48;

  logic [23:0] state  [ENTRIES];
  logic        loaded [ENTRIES];
  logic        valid  [ENTRIES];
  logic        ring_clk;
  logic        rotate;
  logic [2:0]  head_zone;
  logic [2:0]  head_k;

  logic        pend_full;
  logic        pend_next;                    // result of the band after the one being closed
  logic        pend_clk;
  logic [2:0]  pend_zone;
  logic [5:0]  pend_ok;
  logic [15:0] pend_offset [6];
  logic        accept;

  logic        updating;
  logic        apply_phase;
  logic        finishing;
  logic [1:0]  bands_closed;                 // bands ended but not yet framed
  logic        closing;
  logic [2:0]  last_zone;
  logic        current_pending;
  logic        at_pending_zone;
  logic        at_zone_zero;
  logic        seek;
  logic        start_update;
  logic        raise_frame;

  logic [23:0] head_state;
  logic [23:0] target;
  logic [24:0] difference;
  logic [24:0] step;
  logic [23:0] smoothed;
  logic [23:0] tail_state;
  logic        tail_loaded;
  logic        tail_valid;
  logic        offset_ok;

  // SETTINGS
  // SMOOTH_SHIFT lives here, and the solver answers for the other half of SOLVER.
  localparam logic [4:0] ADDR_SOLVER = 5'h08;

  logic        access;
  logic        access_write;
  logic [4:0]  access_address;
  logic [15:0] access_data;
  logic [2:0]  smooth_shift;

  c2c_config_slice u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .select         (bus_address == ADDR_SOLVER),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .answer         (access),
    .answer_data    ({13'h0000, smooth_shift}),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      smooth_shift <= 3'd2;
    else if (access && access_write)
      smooth_shift <= access_data[2:0];

  // PENDING RESULT
  // One result waits here while the ring is busy. A result of the next band
  // waits until the frame of the closed band has left.
  assign finishing = updating && apply_phase && (head_k == 3'd5);
  assign accept    = res_valid;

  c2c_clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n)
    if (!rst_n) begin
      pend_zone <= '0;
      pend_ok   <= '0;
      for (int k = 0; k < 6; k++)
        pend_offset[k] <= '0;
    end else begin
      pend_zone <= res_zone;
      pend_ok   <= res_ok;
      for (int k = 0; k < 6; k++)
        pend_offset[k] <= res_offset[k];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pend_full <= 1'b0;
    else if (accept)
      pend_full <= 1'b1;
    else if (finishing)
      pend_full <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pend_next <= 1'b0;
    else if (frame_done)
      pend_next <= 1'b0;
    else if (accept)
      pend_next <= closing || frame_ready;

  // RING CONTROL
  assign current_pending = pend_full && !pend_next;
  assign at_pending_zone = (head_zone == pend_zone) && (head_k == 3'd0);
  assign at_zone_zero    = (head_zone == 3'd0) && (head_k == 3'd0);

  assign start_update = !frame_ready && !updating && current_pending && at_pending_zone;
  assign raise_frame  = !frame_ready && !updating && !current_pending && closing && at_zone_zero;
  assign seek         = !frame_ready && !updating && (current_pending ? !at_pending_zone : (closing && !at_zone_zero));
  assign rotate       = frame_ready ? frame_step : (seek || (updating && apply_phase));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_zone <= '0;
      head_k    <= '0;
    end else if (rotate) begin
      if (head_k == 3'd5) begin
        head_k    <= '0;
        head_zone <= head_zone + 3'd1;
      end else
        head_k <= head_k + 3'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      updating    <= 1'b0;
      apply_phase <= 1'b0;
      last_zone   <= '0;
    end else if (start_update) begin
      updating    <= 1'b1;
      apply_phase <= 1'b0;
      last_zone   <= pend_zone;
    end else if (updating) begin
      apply_phase <= !apply_phase;
      if (finishing)
        updating <= 1'b0;
    end

  // A band can end while the previous one still waits for its frame.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bands_closed <= '0;
    else if (res_band_end && !raise_frame)
      bands_closed <= bands_closed + 2'd1;
    else if (raise_frame && !res_band_end)
      bands_closed <= bands_closed - 2'd1;

  assign closing = (bands_closed != 2'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frame_ready <= 1'b0;
    else if (raise_frame)
      frame_ready <= 1'b1;
    else if (frame_done)
      frame_ready <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      smoother_idle <= 1'b1;
    else
      smoother_idle <= !pend_full && !closing && !frame_ready && !updating;

  // FILTER
  // Two cycles an offset: the difference is registered, then the sum goes to the tail.
  assign head_state = state[0];
  assign target     = {pend_offset[head_k], 8'h00};
  assign offset_ok  = pend_ok[head_k];

  always_ff @(posedge clk)
    if (updating && !apply_phase)
      difference <= {target[23], target} - {head_state[23], head_state};

  assign step     = $signed(difference) >>> smooth_shift;
  assign smoothed = head_state + step[23:0];

  always_comb begin
    tail_state  = head_state;
    tail_loaded = loaded[0];
    tail_valid  = valid[0];
    if (updating) begin
      tail_valid  = offset_ok;
      tail_loaded = loaded[0] || offset_ok;
      if (offset_ok)
        tail_state = loaded[0] ? smoothed : target;
    end
  end

  // RING
  c2c_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (rotate),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n)
    if (!rst_n)
      for (int i = 0; i < ENTRIES; i++) begin
        state[i]  <= '0;
        loaded[i] <= 1'b0;
        valid[i]  <= 1'b0;
      end
    else begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        state[i]  <= state[i + 1];
        loaded[i] <= loaded[i + 1];
        valid[i]  <= valid[i + 1];
      end
      state[ENTRIES - 1]  <= tail_state;
      loaded[ENTRIES - 1] <= tail_loaded;
      valid[ENTRIES - 1]  <= tail_valid;
    end

  // FRAME SOURCE
  assign frame_zones  = {1'b0, last_zone} + 4'd1;
  assign frame_offset = head_state[23:8];

  always_comb
    for (int k = 0; k < 6; k++)
      frame_valid[k] = valid[k];

  // CHECKS
  // The solver has no stall, so a second result must never find the pending register full.
  always_ff @(posedge clk)
    if (res_valid)
      assert (!pend_full || finishing);

endmodule
