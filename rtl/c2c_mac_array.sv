// MAC array: product lanes, zone accumulators and the two zone-sum banks used ping-pong by band.
module c2c_mac_array #(parameter int LANES = 10) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    bus_valid,
  input  logic                    bus_write,
  input  logic [4:0]              bus_address,
  input  logic [15:0]             bus_data,
  output logic                    reply_valid,
  output logic [15:0]             reply_data,
  input  logic                    op_valid,
  input  logic                    op_acc,
  input  logic [2:0]              op_zone,
  input  logic                    op_zone_end,
  input  logic                    op_line_end,
  input  logic signed [5:0][8:0]  op_grad,
  input  logic signed [2:0][15:0] op_res,
  input  logic                    band_discard,
  output logic                    line_hold,
  output logic                    interlock,
  output logic                    band_dropped,
  output logic                    mac_idle,
  output logic                    band_ready,
  output logic                    band_bank,
  output logic [3:0]              band_zones,
  input  logic                    solver_done,
  input  logic                    sol_req,
  input  logic                    sol_we,
  input  logic [8:0]              sol_addr,
  input  logic [63:0]             sol_wdata,
  output logic [63:0]             sol_rdata,
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  input  logic [8:0]              bist_addr,
  output logic [1:0]              bist_fail
);

  localparam int PHASES = (39 + LANES - 1) / LANES;

  // SETTINGS
  // BAND_HEIGHT lives here. The copy of LINE_ZONES only follows the writes, since the line
  // buffer answers for it.
  localparam logic [4:0] ADDR_LINE_ZONES  = 5'h06;
  localparam logic [4:0] ADDR_BAND_HEIGHT = 5'h07;

  logic        access;
  logic        access_write;
  logic [4:0]  access_address;
  logic [15:0] access_data;
  logic [6:0]  band_height;
  logic [3:0]  line_zones;

  c2c_config_slice u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .select         ((bus_address == ADDR_LINE_ZONES) || (bus_address == ADDR_BAND_HEIGHT)),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .answer         (access && (access_address == ADDR_BAND_HEIGHT)),
    .answer_data    ({9'h000, band_height}),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      band_height <= 7'd64;
      line_zones  <= 4'd8;
    end else if (access && access_write) begin
      if (access_address == ADDR_BAND_HEIGHT)
        band_height <= access_data[6:0];
      if (access_address == ADDR_LINE_ZONES)
        line_zones <= access_data[3:0];
    end

  // OPERAND REGISTER
  // The bus is registered again on this side of the floorplan gap.
  logic                    operand_clk;
  logic signed [5:0][8:0]  grad;
  logic signed [2:0][15:0] res;
  logic [2:0]              pixel_zone;
  logic                    pixel_zone_end;
  logic                    pixel_line_end;
  logic                    pixel_valid;
  logic                    discard;

  c2c_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    grad <= op_grad;
    res <= op_res;
    pixel_zone <= op_zone;
    pixel_zone_end <= op_zone_end;
    pixel_line_end <= op_line_end;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      discard <= 1'b0;
    end else begin
      pixel_valid <= op_valid;
      discard <= band_discard;
    end

  // BAND STATE
  logic       band_open;                 // a pixel of the band was taken and its last line has not ended
  logic       line_active;               // a pixel of the present line was taken
  logic [6:0] line_count;                // lines of the open band that have ended
  logic       next_bank;                 // bank of the open band, or of the next band
  logic       zone_fresh;                // the next pixel starts a zone
  logic [7:0] zone_written;              // zones of the open band already in the bank
  logic [7:0] written_now;
  logic       held;                      // the solver holds a bank
  logic       held_bank;
  logic [6:0] count_now;
  logic       on_last_line;
  logic       band_done;
  logic       pixel_first;

  assign count_now = discard ? 7'd0 : line_count;
  assign on_last_line = (count_now + 7'd1) == band_height;
  assign band_done = pixel_valid & pixel_line_end & on_last_line;
  assign pixel_first = zone_fresh | discard;
  assign written_now = (band_open & ~discard) ? zone_written : 8'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      band_open <= 1'b0;
      line_active <= 1'b0;
      line_count <= '0;
      next_bank <= 1'b0;
      zone_fresh <= 1'b1;
      zone_written <= '0;
      band_dropped <= 1'b0;
    end else begin
      band_dropped <= discard & band_open;
      if (discard) begin
        band_open <= 1'b0;
        line_active <= 1'b0;
        line_count <= '0;
        zone_fresh <= 1'b1;
      end
      if (pixel_valid) begin
        band_open <= ~band_done;
        line_active <= ~pixel_line_end;
        zone_fresh <= pixel_zone_end;
        zone_written <= written_now | ({7'd0, pixel_zone_end} << pixel_zone);
        if (pixel_line_end)
          line_count <= band_done ? 7'd0 : count_now + 7'd1;
        if (band_done)
          next_bank <= ~next_bank;
      end
    end

  // PHASE SEQUENCE
  // A pixel stays in the operand register for PHASES cycles. Phase k enters the lanes k cycles
  // after the pixel was taken and is accumulated two cycles later.
  logic [PHASES-1:0] operand_sel;
  logic [PHASES+1:1] valid_pipe;
  logic [PHASES:1]   keep_pipe;
  logic [PHASES+2:1] end_pipe;
  logic              handover_copy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      operand_sel <= '0;
      valid_pipe <= '0;
      keep_pipe <= '0;
      end_pipe <= '0;
    end else begin
      operand_sel <= {operand_sel[PHASES-2:0], op_valid & op_acc};
      valid_pipe <= {valid_pipe[PHASES:1], pixel_valid};
      keep_pipe <= {keep_pipe[PHASES-1:1], pixel_valid & ~pixel_first};
      end_pipe <= {end_pipe[PHASES+1:1], pixel_valid & pixel_zone_end};
    end

  assign handover_copy = end_pipe[PHASES+2];

  // ACCUMULATOR CLOCKS
  logic [PHASES-1:0] acc_clk;
  logic              shadow_clk;

  for (genvar k = 0; k < PHASES; k++) begin : g_acc_gate
    c2c_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid_pipe[k+2]),
      .scan_en (scan_en),
      .gclk    (acc_clk[k])
    );
  end

  c2c_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (handover_copy),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // LANES
  logic signed [LANES-1:0][PHASES-1:0][32:0] lane_sum;
  logic signed [32:0]                         shadow_word [39];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    c2c_mac_lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk         (clk),
      .acc_clk     (acc_clk),
      .shadow_clk  (shadow_clk),
      .grad        (grad),
      .res         (res),
      .operand_sel (operand_sel),
      .acc_keep    (keep_pipe[PHASES:1]),
      .shadow_sum  (lane_sum[l])
    );
    for (genvar k = 0; k < PHASES; k++) begin : g_word
      if (k * LANES + l < 39) begin : g_used
        assign shadow_word[k * LANES + l] = lane_sum[l][k];
      end
    end
  end

  // HAND-OVER RECORD
  // The record is taken with the zone's last pixel and stays until that zone's update has ended.
  // A zone's first update in a band writes the bank word instead of adding to it. That is the
  // band's first line, unless a discard came with a pixel in mid-line and the band began there.
  logic [2:0] update_zone;
  logic       update_bank;
  logic       update_first;              // write instead of add
  logic       update_last;               // last zone of the band's last line

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_zone <= '0;
      update_bank <= 1'b0;
      update_first <= 1'b0;
      update_last <= 1'b0;
    end else if (pixel_valid & pixel_zone_end) begin
      update_zone <= pixel_zone;
      update_bank <= next_bank;
      update_first <= ~written_now[pixel_zone];
      update_last <= band_done;
    end

  // ZONE UPDATE
  // Each sum takes five cycles: read, wait, take the bank word, add, write.
  logic               update_busy;
  logic [2:0]         update_step;
  logic [5:0]         update_word;
  logic signed [32:0] addend;
  logic [39:0]        bank_word;
  logic [39:0]        bank_term;
  logic [39:0]        update_sum;
  logic               update_read;
  logic               update_write;
  logic               update_end;
  logic               ready_pending;
  logic               ready_bank;
  logic [63:0]        zone0_rdata;
  logic [63:0]        zone1_rdata;

  assign update_read = update_busy & (update_step == 3'd0) & ~update_first;
  assign update_write = update_busy & (update_step == 3'd4);
  assign update_end = update_write & (update_word == 6'd38);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_busy <= 1'b0;
      update_step <= '0;
      update_word <= '0;
    end else if (handover_copy) begin
      update_busy <= 1'b1;
      update_step <= '0;
      update_word <= '0;
    end else if (update_busy) begin
      update_step <= update_write ? 3'd0 : update_step + 3'd1;
      if (update_write)
        update_word <= update_word + 6'd1;
      if (update_end)
        update_busy <= 1'b0;
    end

  always_comb begin
    bank_word = '0;
    if (!update_first)
      bank_word = update_bank ? zone1_rdata[39:0] : zone0_rdata[39:0];
  end

  logic update_clk;

  c2c_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (update_busy),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    addend <= shadow_word[update_word];
    bank_term <= bank_word;
    update_sum <= bank_term + 40'(addend);
  end

  // BANK HAND-OFF TO THE SOLVER
  logic blocked;
  logic blocked_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_pending <= 1'b0;
      ready_bank <= 1'b0;
      held <= 1'b0;
      held_bank <= 1'b0;
      band_ready <= 1'b0;
      band_zones <= '0;
    end else begin
      band_ready <= 1'b0;
      if (update_end & update_last) begin
        ready_pending <= 1'b1;
        ready_bank <= update_bank;
      end
      if (solver_done)
        held <= 1'b0;
      if (ready_pending & ~held) begin
        ready_pending <= 1'b0;
        held <= 1'b1;
        held_bank <= ready_bank;
        band_ready <= 1'b1;
        band_zones <= line_zones;
      end
    end

  assign band_bank = held_bank;

  // INTERLOCK
  // The hold is raised once the band's last line has begun, well before the front reaches the
  // next line start. It only counts as an interlock when the band has ended and its successor's
  // bank is still held.
  assign blocked = held & ~band_open & (held_bank == next_bank);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_hold <= 1'b0;
      blocked_seen <= 1'b0;
      interlock <= 1'b0;
      mac_idle <= 1'b1;
    end else begin
      line_hold <= blocked | (held & band_open & line_active & on_last_line & (held_bank != next_bank));
      blocked_seen <= blocked;
      interlock <= blocked & ~blocked_seen;
      mac_idle <= ~band_open & ~pixel_valid & ~(|valid_pipe) & ~(|end_pipe) & ~update_busy
                & ~ready_pending & ~held;
    end

  // ZONE BANKS
  logic       solver_owns0;
  logic       solver_owns1;
  logic [8:0] update_addr;
  logic [63:0] update_wdata;
  logic       zone0_en;
  logic       zone0_we;
  logic [8:0] zone0_addr;
  logic [63:0] zone0_wdata;
  logic       zone1_en;
  logic       zone1_we;
  logic [8:0] zone1_addr;
  logic [63:0] zone1_wdata;

  assign solver_owns0 = held & ~held_bank;
  assign solver_owns1 = held & held_bank;
  assign update_addr = {update_zone, update_word};
  assign update_wdata = 64'(signed'(update_sum));

  assign zone0_en = solver_owns0 ? sol_req : (update_read | update_write) & ~update_bank;
  assign zone0_we = solver_owns0 ? sol_we : update_write;
  assign zone0_addr = solver_owns0 ? sol_addr : update_addr;
  assign zone0_wdata = solver_owns0 ? sol_wdata : update_wdata;
  assign zone1_en = solver_owns1 ? sol_req : (update_read | update_write) & update_bank;
  assign zone1_we = solver_owns1 ? sol_we : update_write;
  assign zone1_addr = solver_owns1 ? sol_addr : update_addr;
  assign zone1_wdata = solver_owns1 ? sol_wdata : update_wdata;

  assign sol_rdata = held_bank ? zone1_rdata : zone0_rdata;

  c2c_sram_512x64 u_zone0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (zone0_en),
    .we          (zone0_we),
    .addr        (zone0_addr),
    .wdata       (zone0_wdata),
    .rdata       (zone0_rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  c2c_sram_512x64 u_zone1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (zone1_en),
    .we          (zone1_we),
    .addr        (zone1_addr),
    .wdata       (zone1_wdata),
    .rdata       (zone1_rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // ASSERTIONS
  a_bank_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(update_busy & held & (held_bank == update_bank)));

  a_handover_serial: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixel_valid & pixel_zone_end & (update_busy | (|end_pipe))));

  a_band_start_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixel_valid & ~(band_open & ~discard) & held & (held_bank == next_bank)));

  a_solver_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(sol_req & ~held));

  a_line_end_zone_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixel_valid & pixel_line_end & ~pixel_zone_end));

  a_pixel_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(pixel_valid & (|valid_pipe[PHASES-1:1])));

endmodule
