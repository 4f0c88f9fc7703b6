// Pixel link receiver with its asynchronous FIFO, pause flag and word pairing.
module c2c_link_rx (
  // LINK DOMAIN
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [31:0] link_data,
  input  logic [1:0]  link_frame,
  output logic        link_pause,
  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stop,               // enable clear or BIST running, from the register part
  input  logic        pipe_off,           // pipe reset asserting or held, through a hold mask
  input  logic        resync,             // comes with a pop
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        pix_line_start,
  output logic        pix_page_start,
  output logic        pix_restart,        // first line start after this receiver's reset
  output logic        pix_cut,            // a line start held as a lone scan word was lost before this one
  output logic        held_word,          // a scan word is held, its reference word expected
  output logic        held_start,         // the held scan word starts a line
  output logic [29:0] pix_scan,
  output logic [31:0] pix_ref,
  output logic        overflow
);

  localparam int DEPTH = 32;
  localparam logic [5:0] PAUSE_FILL = 6'd22;    // ten or fewer entries free

  // CAPTURE FLOPS
  logic [31:0] capture_data;
  logic [1:0]  capture_frame;

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n)
      capture_frame <= 2'b00;
    else
      capture_frame <= link_frame;

  always_ff @(posedge link_clk)
    capture_data <= link_data;

  // WRITE POINTER AND PAUSE
  logic [5:0] read_ptr;
  logic [5:0] read_next;
  logic [5:0] read_gray;
  logic [5:0] write_ptr;
  logic [5:0] write_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray_link;
  logic [5:0] read_ptr_link;
  logic [5:0] fill;
  logic       full;
  logic       write_en;
  logic       overflow_toggle;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_sync
    c2c_sync u_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_link[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_bin
    assign read_ptr_link[bit_index] = ^read_gray_link[5:bit_index];
  end

  assign fill = write_ptr - read_ptr_link;
  assign full = fill[5];
  assign write_en = (capture_frame != 2'b00) & ~full;
  assign write_next = write_ptr + 6'd1;

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      link_pause <= 1'b1;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_en) begin
        write_ptr <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      link_pause <= fill >= PAUSE_FILL;
      if ((capture_frame != 2'b00) && full)
        overflow_toggle <= ~overflow_toggle;
    end

  // FIFO ENTRIES
  // Each entry has its own clock gate, because an entry loads once in 32 words.
  wire [33:0] fifo_word [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [33:0] stored;

    assign fifo_word[entry] = stored;

    c2c_clock_gate u_gate (
      .clk     (link_clk),
      .enable  (write_en && (write_ptr[4:0] == entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {capture_frame, capture_data};
  end

  // READ POINTER
  logic [5:0]  write_gray_core;
  logic        empty;
  logic        take;
  logic [33:0] word;
  logic        word_line;
  logic        word_page;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_sync
    c2c_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  assign empty = read_gray == write_gray_core;
  assign read_next = read_ptr + 6'd1;

  // ENTRY SELECT
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_select <= DEPTH'(1);
    else if (take)
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    word = '0;
    for (int index = 0; index < DEPTH; index++)
      word = word | (fifo_word[index] & {34{read_select[index]}});
  end

  assign word_line = word[33];
  assign word_page = word[33] & word[32];

  // Link words are discarded while the pipeline is off, under BIST or in reset. stop comes
  // from the register part beside the SPI pads, so it is registered here at the unit's edge,
  // in the same cycle as the line buffer's copy of enable (design review R18); the pipe reset
  // term is the synchronizer's output ORed with the register part's pipe_hold (c2c_core, HOLD
  // MASKS), so it acts at once. While it is set, pix_ready and resync come masked to 0.
  logic stop_seen;
  logic drop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stop_seen <= 1'b1;
    else
      stop_seen <= stop;

  assign drop = stop_seen | pipe_off;

  // A word is taken when the pixel register is free or is popped in this cycle.
  assign take = ~empty & (drop | ~pix_valid | pix_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end

  // WORD PAIRING
  logic pending;                          // scan word held, reference word expected
  logic synced;                           // inside a line
  logic restart;                          // no line start since reset
  logic in_line;
  logic load_scan;
  logic load_ref;

  assign in_line = synced & ~resync;
  assign load_scan = take & ~drop & (pending ? word_line : (word_line | in_line));
  assign load_ref = take & ~drop & pending & ~word_line;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending <= 1'b0;
      synced <= 1'b0;
      restart <= 1'b1;
      pix_valid <= 1'b0;
    end else begin
      if (drop) begin
        pending <= 1'b0;
        synced <= 1'b0;
        pix_valid <= 1'b0;
      end else begin
        if (pix_ready)
          pix_valid <= 1'b0;
        if (load_scan)
          pending <= 1'b1;
        if (load_ref) begin
          pending <= 1'b0;
          pix_valid <= 1'b1;
        end
        if (load_scan & word_line) begin
          synced <= 1'b1;
          restart <= 1'b0;
        end else if (resync) begin
          synced <= 1'b0;
        end
      end
    end

  // A scan word is loaded over a held one only when it starts a line. If the held word started
  // a line too, that line had no whole pixel: the line buffer never saw its start, so the new
  // line start carries pix_cut and the line buffer treats the lost line as broken. The receiver
  // reports no line fault itself: the line buffer reports each broken or too-long line once,
  // from the pixels that it takes and the held word shown to it (held_word, held_start).
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pix_line_start <= 1'b0;
      pix_page_start <= 1'b0;
      pix_restart <= 1'b0;
      pix_cut <= 1'b0;
    end else if (load_scan) begin
      pix_line_start <= word_line;
      pix_page_start <= word_page;
      pix_restart <= restart;
      pix_cut <= pending & pix_line_start;
    end

  // The held scan word, for the line buffer's account of lines that end before a whole pixel.
  assign held_word = pending;
  assign held_start = pending & pix_line_start;

  always_ff @(posedge clk)
    if (load_scan)
      pix_scan <= word[29:0];

  always_ff @(posedge clk)
    if (load_ref)
      pix_ref <= word[31:0];

  // OVERFLOW EVENT
  logic overflow_sync;
  logic overflow_seen;

  c2c_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow <= overflow_seen ^ overflow_sync;
    end

endmodule
