// Line buffers, line and pixel counters and the control half of the operand bus.
module c2c_linebuf #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        enable,
  // REGISTER BUS
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [4:0]  bus_address,
  input  logic [15:0] bus_data,
  output logic        reply_valid,
  output logic [15:0] reply_data,
  // PIXELS FROM THE RECEIVER
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_line_start,
  input  logic        pix_page_start,
  input  logic        pix_restart,
  input  logic        pix_cut,
  input  logic        held_word,
  input  logic        held_start,
  input  logic [29:0] pix_scan,
  input  logic [31:0] pix_ref,
  output logic        resync,
  output logic        frame_error,
  input  logic        line_hold,
  output logic        front_idle,
  // OPERAND BUS CONTROL
  output logic        op_valid,
  output logic        op_acc,
  output logic [2:0]  op_zone,
  output logic        op_zone_end,
  output logic        op_line_end,
  output logic        band_discard,
  // PIXEL STREAM TO GRADIENT AND DENSITY
  output logic        proc_start,          // pixel x of line n starts, in the cycle that takes x+1 of line n+1
  output logic [1:0]  proc_pos,            // x mod 4, valid with proc_start
  output logic [3:0][31:0] line_ref,       // line n CMYK, pixel x in word x mod 4
  output logic [2:0][31:0] back_ref,       // line n-1 CMY, four pixels in three words
  output logic [1:0][63:0] line_scan,      // line n RGB, a pixel pair in each word
  output logic [23:0] next_ref,            // line n+1 CMY at x
  // BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic [8:0]  bist_addr,
  output logic [8:0]  bist_fail
);

  localparam int PIXEL_CYCLES = (39 + LANES - 1) / LANES;
  localparam logic [1:0] SLOT_RELOAD = 2'(PIXEL_CYCLES - 1);

  // SETTINGS
  // This unit keeps its own copy of LINE_ZONES and answers for it.
  localparam logic [4:0] ADDR_LINE_ZONES = 5'h06;

  logic        access;
  logic        access_write;
  logic [4:0]  access_address;
  logic [15:0] access_data;
  logic [3:0]  line_zones;

  c2c_config_slice u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .select         (bus_address == ADDR_LINE_ZONES),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .answer         (access),
    .answer_data    ({12'h000, line_zones}),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      line_zones <= 4'd8;
    else if (access && access_write)
      line_zones <= access_data[3:0];

  // SLOT TIMER
  // A pixel is taken at most once per slot of PIXEL_CYCLES cycles. The timer restarts at every
  // take, so a late pixel costs no slot once the FIFO holds a backlog.
  logic [1:0] gap;
  logic       slot_free;
  logic       pop;
  logic       end_issue;
  logic       hold;
  logic       enable_unit;

  // line_hold comes across the floorplan gap from the MAC array, so it is registered here. It
  // rises during the last line of a band, long before the next line start.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= line_hold;

  // enable comes from the register part beside the SPI pads, so it is registered here at the
  // unit's edge. The link receiver registers its drop term from the same enable in the same
  // cycle, so both units see it change together (design review R18).
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      enable_unit <= 1'b0;
    else
      enable_unit <= enable;

  assign slot_free = gap == 2'd0;
  assign pix_ready = slot_free & enable_unit & ~(pix_line_start & hold);
  assign pop = pix_valid & pix_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gap <= 2'd0;
    else if (pop | end_issue)
      gap <= SLOT_RELOAD;
    else if (!slot_free)
      gap <= gap - 2'd1;

  // LINE AND PIXEL COUNTERS
  logic [11:0] x_count;                    // pixels taken in the present line
  logic        in_line;
  logic [1:0]  history;                    // complete lines since the last page start or resynchronization
  logic        proc_line;                  // the previous line is accumulated while this one streams
  logic        end_pending;
  logic        enable_seen;
  logic [11:0] width;
  logic        line_part;
  logic        take_pixel;
  logic        take_start;
  logic        excess;
  logic        broken;
  logic        fresh;
  logic        last_pixel;
  logic        enable_fall;
  logic        discard_event;
  logic        start_waiting;
  logic        held_seen;
  logic        vanish;
  logic        cut;
  logic        held_excess;
  logic        beyond;
  logic        beyond_seen;
  logic [10:0] x_index;

  assign width = {line_zones, 8'd0};
  assign line_part = in_line & (x_count != width);
  assign take_start = pop & pix_line_start;
  assign take_pixel = pop & (pix_line_start | line_part);
  assign excess = pop & ~pix_line_start & ~line_part;
  // LINES NOT YET TAKEN
  // A line starts here only when its first pixel is taken, so a line start still in the
  // receiver, as a held scan word or as a whole pixel, is invisible to line_part. A start word
  // loaded over a held one marks the next line start (pix_cut). A waiting line start that
  // disappears without being taken was removed by a link reset or by the receiver's stop: the
  // line is broken, and cut keeps that until the next line start, as line_part does for a line
  // with pixels. A held word that is not a line start, while the line already has all its
  // pixels, is beyond the line. A line's words beyond its end are reported once, at the first
  // of them, held or taken (beyond_seen, until the next line start), so the report is a pulse
  // however long the receiver holds the word. A line start loaded over such a word follows a
  // whole line: it has no pix_cut and line_part is clear, so it is not reported again.
  assign start_waiting = held_start | (pix_valid & pix_line_start);
  assign vanish = held_seen & ~start_waiting;
  assign held_excess = held_word & ~held_start & in_line & ~line_part;
  assign beyond = (held_excess | (excess & in_line)) & ~beyond_seen;
  assign broken = take_start & (line_part | pix_cut | cut);
  assign fresh = broken | pix_page_start | pix_restart;
  assign last_pixel = take_pixel & ~pix_line_start & (x_count == width - 12'd1);
  assign enable_fall = enable_seen & ~enable_unit;
  assign discard_event = enable_fall | (take_start & (broken | pix_restart));
  assign x_index = pix_line_start ? 11'd0 : x_count[10:0];
  assign end_issue = end_pending & slot_free & enable_unit & ~discard_event;
  assign resync = excess;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable_seen <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      enable_seen <= enable_unit;
      frame_error <= broken | beyond
                     | (enable_fall & (line_part | start_waiting | cut));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x_count <= '0;
      in_line <= 1'b0;
      history <= '0;
      proc_line <= 1'b0;
      end_pending <= 1'b0;
      held_seen <= 1'b0;
      cut <= 1'b0;
      beyond_seen <= 1'b0;
    end else if (!enable_unit) begin
      x_count <= '0;
      in_line <= 1'b0;
      history <= '0;
      proc_line <= 1'b0;
      end_pending <= 1'b0;
      held_seen <= 1'b0;
      cut <= 1'b0;
      beyond_seen <= 1'b0;
    end else begin
      held_seen <= start_waiting & ~take_start;
      if (beyond)
        beyond_seen <= 1'b1;
      if (vanish)
        cut <= 1'b1;
      if (end_issue | discard_event)
        end_pending <= 1'b0;
      if (take_start) begin
        cut <= 1'b0;
        beyond_seen <= 1'b0;
        x_count <= 12'd1;
        in_line <= 1'b1;
        proc_line <= (history == 2'd2) & ~fresh;
        if (fresh)
          history <= 2'd0;
      end else if (take_pixel) begin
        x_count <= x_count + 12'd1;
        if (last_pixel) begin
          end_pending <= proc_line;
          if (history != 2'd2)
            history <= history + 2'd1;
        end
      end
    end

  // OPERAND EVENTS
  // Pixel x of line n is sent when x+1 of line n+1 is taken, and the last pixel of the line one slot
  // later with no data, because it is never accumulated. Gradient and density finish in exactly
  // six cycles, so the control travels alongside in a fixed pipeline.
  logic [10:0] x_proc;
  logic        op_event;
  logic        event_acc;
  logic [2:0]  event_zone;
  logic        event_zone_end;
  logic        event_line_end;
  logic [5:1]  event_pipe;
  logic [5:1]  discard_pipe;

  assign proc_start = take_pixel & ~pix_line_start & proc_line;
  assign x_proc = x_count[10:0] - 11'd1;
  assign proc_pos = x_proc[1:0];
  assign op_event = proc_start | end_issue;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_pipe <= '0;
      discard_pipe <= '0;
      op_valid <= 1'b0;
      band_discard <= 1'b0;
    end else begin
      event_pipe <= {event_pipe[4:1], op_event};
      discard_pipe <= {discard_pipe[4:1], discard_event};
      op_valid <= event_pipe[5];
      band_discard <= discard_pipe[5];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_acc <= 1'b0;
      event_zone <= '0;
      event_zone_end <= 1'b0;
      event_line_end <= 1'b0;
    end else if (op_event) begin
      event_acc <= proc_start & (x_proc != 11'd0);
      event_zone <= end_issue ? 3'(line_zones - 4'd1) : x_proc[10:8];
      event_zone_end <= end_issue | (x_proc[7:0] == 8'hFF);
      event_line_end <= end_issue;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op_acc <= 1'b0;
      op_zone <= '0;
      op_zone_end <= 1'b0;
      op_line_end <= 1'b0;
    end else if (event_pipe[3]) begin
      op_acc <= event_acc;
      op_zone <= event_zone;
      op_zone_end <= event_zone_end;
      op_line_end <= event_line_end;
    end

  // MEMORY REQUESTS
  // For a pixel taken in cycle t: line n is read and line n+1 written back at the same address of
  // u_ref_a[x mod 4] in t+1 and t+2, the scan pair is read (even x) or written (odd x) in t+1, and
  // u_ref_b is read (x mod 4 = 0) or one of its words written in t+3.
  logic       take_d1;
  logic       take_d2;
  logic [8:0] buffer_addr;
  logic [1:0] buffer_pos;
  logic [3:0] ref_a_en;
  logic       ref_a_we;
  logic [2:0] ref_b_en;
  logic       ref_b_we;
  logic [1:0] scan_req;
  logic       scan_we;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_d1 <= 1'b0;
      take_d2 <= 1'b0;
      buffer_addr <= '0;
      buffer_pos <= '0;
      ref_a_en <= '0;
      ref_a_we <= 1'b0;
      ref_b_en <= '0;
      ref_b_we <= 1'b0;
      scan_req <= '0;
      scan_we <= 1'b0;
    end else begin
      take_d1 <= take_pixel;
      take_d2 <= take_d1;
      ref_b_en <= '0;
      ref_b_we <= 1'b0;
      scan_req <= '0;
      scan_we <= 1'b0;
      if (take_pixel) begin
        buffer_addr <= x_index[10:2];
        buffer_pos <= x_index[1:0];
        ref_a_en <= 4'b0001 << x_index[1:0];
        ref_a_we <= 1'b0;
        scan_req <= 2'b01 << x_index[1];
        scan_we <= x_index[0];
      end else if (take_d1) begin
        ref_a_we <= 1'b1;
      end else if (take_d2) begin
        ref_a_en <= '0;
        ref_a_we <= 1'b0;
        ref_b_en <= (buffer_pos == 2'd0) ? 3'b111 : 3'(3'b001 << (buffer_pos - 2'd1));
        ref_b_we <= buffer_pos != 2'd0;
      end
    end

  // WRITE DATA
  logic        ref_clk;
  logic        even_clk;
  logic        odd_clk;
  logic [31:0] new_ref;
  logic [29:0] even_scan;
  logic [29:0] odd_scan;
  logic [63:0] scan_wdata;
  logic [2:0][31:0] back_wdata;

  c2c_clock_gate u_ref_gate (
    .clk     (clk),
    .enable  (take_pixel),
    .scan_en (scan_en),
    .gclk    (ref_clk)
  );

  c2c_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (take_pixel & ~x_index[0]),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  c2c_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (take_pixel & x_index[0]),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge ref_clk) begin
    new_ref <= pix_ref;
    next_ref <= new_ref[31:8];
  end

  always_ff @(posedge even_clk)
    even_scan <= pix_scan;

  always_ff @(posedge odd_clk)
    odd_scan <= pix_scan;

  assign scan_wdata = {2'b00, odd_scan, 2'b00, even_scan};

  // Line n is copied into u_ref_b straight from the u_ref_a read registers. A macro output holds
  // its last read through writes and idle cycles, and each u_ref_a macro is read again only
  // four pixels later, so every word below is stable in the write cycle.
  assign back_wdata[0] = {line_ref[0][31:8], line_ref[1][31:24]};
  assign back_wdata[1] = {line_ref[1][23:8], line_ref[2][31:16]};
  assign back_wdata[2] = {line_ref[2][15:8], line_ref[3][31:8]};

  // LINE N REFERENCE
  c2c_sram_512x32 u_ref_a0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_a_en[0]),
    .we          (ref_a_we),
    .addr        (buffer_addr),
    .wdata       (new_ref),
    .rdata       (line_ref[0]),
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

  c2c_sram_512x32 u_ref_a1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_a_en[1]),
    .we          (ref_a_we),
    .addr        (buffer_addr),
    .wdata       (new_ref),
    .rdata       (line_ref[1]),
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

  c2c_sram_512x32 u_ref_a2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_a_en[2]),
    .we          (ref_a_we),
    .addr        (buffer_addr),
    .wdata       (new_ref),
    .rdata       (line_ref[2]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  c2c_sram_512x32 u_ref_a3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_a_en[3]),
    .we          (ref_a_we),
    .addr        (buffer_addr),
    .wdata       (new_ref),
    .rdata       (line_ref[3]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  // LINE N-1 REFERENCE
  c2c_sram_512x32 u_ref_b0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_b_en[0]),
    .we          (ref_b_we),
    .addr        (buffer_addr),
    .wdata       (back_wdata[0]),
    .rdata       (back_ref[0]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  c2c_sram_512x32 u_ref_b1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_b_en[1]),
    .we          (ref_b_we),
    .addr        (buffer_addr),
    .wdata       (back_wdata[1]),
    .rdata       (back_ref[1]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  c2c_sram_512x32 u_ref_b2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (ref_b_en[2]),
    .we          (ref_b_we),
    .addr        (buffer_addr),
    .wdata       (back_wdata[2]),
    .rdata       (back_ref[2]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  // LINE N SCAN
  c2c_sram_512x64 u_scan0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (scan_req[0]),
    .we          (scan_we),
    .addr        (buffer_addr),
    .wdata       (scan_wdata),
    .rdata       (line_scan[0]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  c2c_sram_512x64 u_scan1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .en          (scan_req[1]),
    .we          (scan_we),
    .addr        (buffer_addr),
    .wdata       (scan_wdata),
    .rdata       (line_scan[1]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  // IDLE
  // Registered at the unit's edge like every status that goes to the register part.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      front_idle <= 1'b1;
    else
      front_idle <= ~(take_d1 | take_d2 | (|ref_a_en) | (|ref_b_en) | (|scan_req) | end_pending
                      | (|event_pipe) | op_valid | (|discard_pipe) | band_discard);

endmodule
