// FP32 normal-equation solver for the zones of a closed band, using the held zone bank as scratch.
module c2c_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [4:0]  bus_address,
  input  logic [15:0] bus_data,
  output logic        reply_valid,
  output logic [15:0] reply_data,
  input  logic        band_ready,
  input  logic        band_bank,
  input  logic [3:0]  band_zones,
  output logic        solver_done,
  output logic        sol_req,
  output logic        sol_we,
  output logic [8:0]  sol_addr,
  output logic [63:0] sol_wdata,
  input  logic [63:0] sol_rdata,
  output logic        res_valid,
  output logic [2:0]  res_zone,
  output logic [5:0]  res_ok,
  output logic signed [5:0][15:0] res_offset,
  output logic        res_band_end,
  output logic        pivot_failed,
  output logic        solver_idle
);

  // Every operation is a chain  dest = c -/+ a0*b0 -/+ a1*b1 ...  issued one term
  // per frame of three cycles: slot 0 fetches a, slot 1 fetches b, and slot 2
  // fetches c or writes a finished chain. A term's product reaches the adder
  // three frames after its fetch, and a chain's result is written in slot 2 of
  // the fourth frame after its last term, so a dependent fetch waits for four
  // empty frames.

  typedef enum logic [3:0] {
    IDLE, WEIGHT, LOAD_A, LOAD_R, FACTOR, PIVOT, COLUMN_L, FORWARD, SCALE, BACK, FINISH, BAND_END
  } phase_t;

  localparam logic [1:0] SRC_FP   = 2'd0;  // scratch word, FP32
  localparam logic [1:0] SRC_INT  = 2'd1;  // zone sum, converted
  localparam logic [1:0] SRC_INK  = 2'd2;  // ink matrix entry, converted
  localparam logic [1:0] SRC_ZERO = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [1:0] a_src;
    logic [8:0] a_addr;
    logic [3:0] a_ink;
    logic [1:0] b_src;
    logic [8:0] b_addr;
    logic [3:0] b_ink;
    logic       has_c;
    logic [8:0] c_addr;
    logic       first;
    logic       last;
    logic       negate;
    logic [8:0] dest;
    logic       diag;
    logic       out;
    logic [2:0] out_index;
  } term_t;

  // Scratch word s (row, column) sits in words 48..63 of zones 0..3, clear of the sums.
  function automatic logic [8:0] scratch(input logic [2:0] row, input logic [2:0] col);
    logic [5:0] s;
    s = {row, col};
    return {1'b0, s[5:4], 2'b11, s[3:0]};
  endfunction

  // SETTINGS
  // PIVOT_SHIFT lives here, and the smoother answers for the other half of SOLVER. The ink
  // matrix is a copy of the density unit's, kept by the same writes.
  localparam logic [4:0] ADDR_SOLVER = 5'h08;

  logic                 access;
  logic                 access_write;
  logic [4:0]           access_address;
  logic [15:0]          access_data;
  logic                 ink_hit;
  logic [4:0]           pivot_shift;
  logic [15:0]          ink_word [6];
  logic [2:0][3:0][7:0] ink_matrix;

  c2c_config_slice u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .select         ((bus_address == ADDR_SOLVER) || ((bus_address[4:3] == 2'b10) && (bus_address[2:1] != 2'b11))),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .answer         (access && (access_address == ADDR_SOLVER)),
    .answer_data    ({3'h0, pivot_shift, 8'h00}),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  assign ink_hit = (access_address[4:3] == 2'b10) && (access_address[2:1] != 2'b11);

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      pivot_shift <= 5'd20;
    else if (access && access_write && (access_address == ADDR_SOLVER))
      pivot_shift <= access_data[12:8];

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

  // FRAME SLOTS
  logic [1:0] slot;
  logic       frame_end;

  assign frame_end = slot == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= frame_end ? 2'd0 : slot + 2'd1;
    end
  end

  // SEQUENCER STATE
  phase_t     phase;
  logic [2:0] row;
  logic [2:0] col;
  logic [2:0] term;
  logic [5:0] sum_index;
  logic [2:0] zone;
  logic [3:0] zones;
  logic       hold;
  logic       pending;
  logic [3:0] pending_zones;
  logic [5:0] removed;
  term_t      stage [5];                 // stage[0] is issuing, stage[4] writes back
  logic       write_r;                   // the frame writes a pivot reciprocal
  logic       quiet;
  logic       write_due;
  logic       recip_busy;

  assign quiet = !stage[0].valid && !stage[1].valid && !stage[2].valid && !stage[3].valid;
  assign write_due = stage[3].valid && stage[3].last;

  // NEXT TERM
  term_t      next;
  phase_t     next_phase;
  logic [2:0] next_row;
  logic [2:0] next_col;
  logic [2:0] next_term;
  logic [5:0] next_sum;
  logic       next_hold;
  logic       has_term;
  logic       is_pivot_write;

  always_comb begin
    next = '0;
    next.valid = 1'b1;
    next_phase = phase;
    next_row = row;
    next_col = col;
    next_term = term;
    next_sum = sum_index;
    next_hold = 1'b0;
    has_term = 1'b0;
    is_pivot_write = 1'b0;

    case (phase)
      WEIGHT: begin
        has_term = 1'b1;
        next.a_src = SRC_INK;
        next.a_ink = {term[1:0], row[1:0]};
        next.b_src = SRC_INK;
        next.b_ink = {term[1:0], col[1:0]};
        next.first = term == 3'd0;
        next.last = term == 3'd2;
        next.dest = scratch({2'b11, row[1]}, {row[0], col[1:0]});
        if (term != 3'd2) begin
          next_term = term + 3'd1;
        end else begin
          next_term = 3'd0;
          if (col != 3'd2) begin
            next_col = col + 3'd1;
          end else if (row != 3'd2) begin
            next_row = row + 3'd1;
            next_col = row + 3'd1;
          end else begin
            next_phase = LOAD_A;
            next_row = 3'd0;
            next_col = 3'd0;
            next_sum = 6'd0;
            next_hold = 1'b1;
          end
        end
      end

      LOAD_A: begin
        has_term = 1'b1;
        next.a_src = SRC_FP;
        next.a_addr = scratch({2'b11, row[2]}, {row[1], col[2:1]});
        next.b_src = SRC_INT;
        next.b_addr = {zone, sum_index};
        next.first = 1'b1;
        next.last = 1'b1;
        next.dest = scratch(col, row);
        next_sum = sum_index + 6'd1;
        if (col != 3'd5) begin
          next_col = col + 3'd1;
        end else if (row != 3'd5) begin
          next_row = row + 3'd1;
          next_col = row + 3'd1;
        end else begin
          next_phase = LOAD_R;
          next_row = 3'd0;
          next_term = 3'd0;
        end
      end

      LOAD_R: begin
        has_term = 1'b1;
        next.a_src = SRC_INK;
        next.a_ink = {term[1:0], row[2:1]};
        next.b_src = SRC_INT;
        next.b_addr = {zone, sum_index};
        next.first = term == 3'd0;
        next.last = term == 3'd2;
        next.dest = scratch(row, 3'd6);
        next_sum = sum_index + 6'd1;
        if (term != 3'd2) begin
          next_term = term + 3'd1;
        end else begin
          next_term = 3'd0;
          if (row != 3'd5) begin
            next_row = row + 3'd1;
          end else begin
            next_phase = FACTOR;
            next_row = 3'd0;
            next_col = 3'd0;
            next_hold = 1'b1;
          end
        end
      end

      // Column 0 has no terms, so its pivot goes through one term of +0 * +0.
      FACTOR: begin
        has_term = 1'b1;
        next.a_src = (col == 3'd0) ? SRC_ZERO : SRC_FP;
        next.a_addr = scratch(term, row);
        next.b_src = (col == 3'd0) ? SRC_ZERO : SRC_FP;
        next.b_addr = scratch(col, term);
        next.has_c = term == 3'd0;
        next.c_addr = scratch(row, col);
        next.first = term == 3'd0;
        next.last = (col == 3'd0) || (term == col - 3'd1);
        next.negate = 1'b1;
        next.dest = scratch(row, col);
        next.diag = row == col;
        if (!next.last) begin
          next_term = term + 3'd1;
        end else begin
          next_term = 3'd0;
          if (col == 3'd0 || row == 3'd5) begin
            next_phase = PIVOT;
            next_hold = 1'b1;
          end else begin
            next_row = row + 3'd1;
          end
        end
      end

      PIVOT: begin
        is_pivot_write = 1'b1;
        next.valid = 1'b0;
        next.dest = scratch(col, 3'd7);
        if (col == 3'd5) begin
          next_phase = FORWARD;
          next_row = 3'd1;
          next_term = 3'd0;
          next_hold = 1'b1;
        end else begin
          next_phase = COLUMN_L;
          next_row = col + 3'd1;
        end
      end

      COLUMN_L: begin
        has_term = 1'b1;
        next.a_src = SRC_FP;
        next.a_addr = scratch(row, col);
        next.b_src = SRC_FP;
        next.b_addr = scratch(col, 3'd7);
        next.first = 1'b1;
        next.last = 1'b1;
        next.dest = scratch(col, row);
        if (row != 3'd5) begin
          next_row = row + 3'd1;
        end else begin
          next_phase = FACTOR;
          next_col = col + 3'd1;
          next_row = col + 3'd1;
          next_term = 3'd0;
          next_hold = 1'b1;
        end
      end

      FORWARD: begin
        has_term = 1'b1;
        next.a_src = SRC_FP;
        next.a_addr = scratch(term, row);
        next.b_src = SRC_FP;
        next.b_addr = scratch(term, 3'd6);
        next.has_c = term == 3'd0;
        next.c_addr = scratch(row, 3'd6);
        next.first = term == 3'd0;
        next.last = term == row - 3'd1;
        next.negate = 1'b1;
        next.dest = scratch(row, 3'd6);
        if (!next.last) begin
          next_term = term + 3'd1;
        end else begin
          next_term = 3'd0;
          next_hold = 1'b1;
          if (row == 3'd5) begin
            next_phase = SCALE;
            next_row = 3'd0;
          end else begin
            next_row = row + 3'd1;
          end
        end
      end

      SCALE: begin
        has_term = 1'b1;
        next.a_src = SRC_FP;
        next.a_addr = scratch(row, 3'd6);
        next.b_src = SRC_FP;
        next.b_addr = scratch(row, 3'd7);
        next.first = 1'b1;
        next.last = 1'b1;
        next.dest = scratch(row, 3'd6);
        next.out = row == 3'd5;
        next.out_index = 3'd5;
        if (row != 3'd5) begin
          next_row = row + 3'd1;
        end else begin
          next_phase = BACK;
          next_row = 3'd4;
          next_term = 3'd5;
          next_hold = 1'b1;
        end
      end

      BACK: begin
        has_term = 1'b1;
        next.a_src = SRC_FP;
        next.a_addr = scratch(row, term);
        next.b_src = SRC_FP;
        next.b_addr = scratch(term, 3'd6);
        next.has_c = term == row + 3'd1;
        next.c_addr = scratch(row, 3'd6);
        next.first = term == row + 3'd1;
        next.last = term == 3'd5;
        next.negate = 1'b1;
        next.dest = scratch(row, 3'd6);
        next.out = 1'b1;
        next.out_index = row;
        if (!next.last) begin
          next_term = term + 3'd1;
        end else begin
          next_hold = 1'b1;
          next_term = row;
          next_row = row - 3'd1;
          if (row == 3'd0) begin
            next_phase = FINISH;
          end
        end
      end

      default: begin
        next.valid = 1'b0;
      end
    endcase
  end

  // ISSUE
  // A barrier waits for four empty frames. A chain that fetches c cannot start in
  // a frame whose slot 2 writes. A pivot write waits for the reciprocal, and also
  // for the chain write still on the port, because both share the write data.
  logic issue;
  logic zone_done;
  logic band_start;

  always_comb begin
    issue = has_term || is_pivot_write;
    if (hold && !quiet) begin
      issue = 1'b0;
    end
    if (next.has_c && write_due) begin
      issue = 1'b0;
    end
    if (is_pivot_write && (recip_busy || (stage[4].valid && stage[4].last))) begin
      issue = 1'b0;
    end
  end

  assign zone_done = frame_end && (phase == FINISH) && quiet;
  assign band_start = (phase == IDLE) && (band_ready || pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      row <= 3'd0;
      col <= 3'd0;
      term <= 3'd0;
      sum_index <= 6'd0;
      zones <= 4'd0;
      hold <= 1'b0;
      write_r <= 1'b0;
      stage[0] <= '0;
    end else if (band_start) begin
      phase <= (pending ? pending_zones : band_zones) == 4'd0 ? BAND_END : WEIGHT;
      zones <= pending ? pending_zones : band_zones;
      row <= 3'd0;
      col <= 3'd0;
      term <= 3'd0;
    end else if (frame_end) begin
      write_r <= 1'b0;
      stage[0] <= '0;
      if (issue) begin
        stage[0] <= next;
        write_r <= is_pivot_write;
        phase <= next_phase;
        row <= next_row;
        col <= next_col;
        term <= next_term;
        sum_index <= next_sum;
        hold <= next_hold;
      end else if (zone_done) begin
        row <= 3'd0;
        col <= 3'd0;
        sum_index <= 6'd0;
        if (4'(zone) + 4'd1 < zones) begin
          phase <= LOAD_A;
        end else begin
          phase <= BAND_END;
        end
      end else if (phase == BAND_END) begin
        phase <= IDLE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < 5; s++) begin
        stage[s] <= '0;
      end
    end else if (frame_end) begin
      for (int s = 1; s < 5; s++) begin
        stage[s] <= stage[s - 1];
      end
    end
  end

  // The zone number steps after its result, so res_zone holds through res_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone <= 3'd0;
    end else if (band_start) begin
      zone <= 3'd0;
    end else if (res_valid && phase == LOAD_A) begin
      zone <= zone + 3'd1;
    end
  end

  // BAND HAND-OVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_zones <= 4'd0;
    end else if (band_ready && (phase != IDLE || pending)) begin
      pending <= 1'b1;
      pending_zones <= band_zones;
    end else if (band_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_band_end <= 1'b0;
      solver_done <= 1'b0;
    end else begin
      res_valid <= zone_done;
      res_band_end <= frame_end && (phase == BAND_END);
      solver_done <= frame_end && (phase == BAND_END);
    end
  end

  assign res_zone = zone;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      solver_idle <= 1'b1;
    else
      solver_idle <= (phase == IDLE) && !pending;

  // BANK PORT
  logic [31:0] wdata;
  logic        port_req;
  logic        port_we;
  logic [8:0]  port_addr;

  always_comb begin
    port_req = 1'b0;
    port_we = 1'b0;
    port_addr = stage[0].dest;
    case (slot)
      2'd0: begin
        port_req = stage[0].valid && (stage[0].a_src[1] == 1'b0);
        port_addr = stage[0].a_addr;
      end
      2'd1: begin
        port_req = stage[0].valid && (stage[0].b_src[1] == 1'b0);
        port_addr = stage[0].b_addr;
      end
      default: begin
        if (stage[4].valid && stage[4].last) begin
          port_req = 1'b1;
          port_we = 1'b1;
          port_addr = stage[4].dest;
        end else if (write_r) begin
          port_req = 1'b1;
          port_we = 1'b1;
          port_addr = stage[0].dest;
        end else if (stage[0].valid && stage[0].has_c) begin
          port_req = 1'b1;
          port_addr = stage[0].c_addr;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_req <= 1'b0;
      sol_we <= 1'b0;
      sol_addr <= 9'd0;
    end else begin
      sol_req <= port_req;
      sol_we <= port_we;
      sol_addr <= port_addr;
    end
  end

  assign sol_wdata = {32'd0, wdata};

  // OPERAND CONVERSION
  // Read data of the fetch made in slot s of a frame returns in slot s of the
  // next. The source of each returning word is registered a cycle ahead.
  logic [1:0]  fetch_src;
  logic [3:0]  fetch_ink;
  logic [39:0] fetch_value;
  logic [31:0] operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_src <= SRC_FP;
      fetch_ink <= 4'd0;
    end else if (slot == 2'd2) begin
      fetch_src <= stage[0].a_src;
      fetch_ink <= stage[0].a_ink;
    end else if (slot == 2'd0) begin
      fetch_src <= stage[1].b_src;
      fetch_ink <= stage[1].b_ink;
    end else begin
      fetch_src <= SRC_FP;
    end
  end

  always_comb begin
    case (fetch_src)
      SRC_INT: fetch_value = sol_rdata[39:0];
      SRC_INK: fetch_value = {32'd0, ink_matrix[fetch_ink[3:2]][fetch_ink[1:0]]};
      SRC_FP:  fetch_value = {8'd0, sol_rdata[31:0]};
      default: fetch_value = 40'd0;
    endcase
  end

  c2c_fp_from_int u_from_int (
    .clk   (clk),
    .value (fetch_value),
    .pass  (fetch_src == SRC_FP || fetch_src == SRC_ZERO),
    .y     (operand)
  );

  // OPERAND REGISTERS
  // a is held from slot 2 to the multiply in slot 0. c and the pivot exponent are
  // taken from the chain's first term and held until its first add.
  logic [31:0] operand_a;
  logic [31:0] operand_c;
  logic [7:0]  pivot_exp;
  logic        load_a;
  logic        load_c;
  logic        a_clk;
  logic        c_clk;

  assign load_a = (slot == 2'd2) && stage[1].valid;
  assign load_c = (slot == 2'd1) && stage[2].valid && stage[2].has_c;

  c2c_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (load_a),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  c2c_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (load_c),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge a_clk) begin
    operand_a <= operand;
  end

  always_ff @(posedge c_clk) begin
    operand_c <= operand;
    if (stage[2].diag) begin
      pivot_exp <= operand[30:23];
    end
  end

  // MULTIPLY AND ADD
  logic [31:0] product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] sum;

  c2c_fp_mul u_mul (
    .clk (clk),
    .a   (operand_a),
    .b   (operand),
    .y   (product)
  );

  assign add_a = !stage[3].first ? sum : (stage[3].has_c ? operand_c : 32'd0);
  assign add_b = {product[31] ^ stage[3].negate, product[30:0]};

  c2c_fp_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (sum)
  );

  // RESULTS
  logic        result;
  logic        pivot_check;
  logic        pivot_bad;
  logic        w_clk;
  logic [31:0] recip;

  assign result = (slot == 2'd0) && stage[4].valid && stage[4].last;
  assign pivot_check = result && stage[4].diag;
  assign pivot_bad = sum[31] || (sum[30:23] == 8'd0) || ((9'(sum[30:23]) + 9'(pivot_shift)) < 9'(pivot_exp));

  c2c_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (result || (frame_end && issue && is_pivot_write)),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (result) begin
      wdata <= sum;
    end else begin
      wdata <= removed[col] ? 32'd0 : recip;
    end
  end

  c2c_fp_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (pivot_check && !pivot_bad),
    .d       (sum),
    .busy    (recip_busy),
    .y       (recip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed <= 6'd0;
      pivot_failed <= 1'b0;
    end else begin
      pivot_failed <= pivot_check && pivot_bad;
      if (band_start || res_valid) begin
        removed <= 6'd0;
      end else if (pivot_check && pivot_bad) begin
        removed[col] <= 1'b1;
      end
    end
  end

  assign res_ok = ~removed;

  // OFFSETS
  logic signed [15:0] offset;
  logic [1:0]         out_valid;
  logic [2:0]         out_index [2];

  c2c_fp_to_int u_to_int (
    .clk (clk),
    .x   (sum),
    .y   (offset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_index[0] <= 3'd0;
      out_index[1] <= 3'd0;
    end else begin
      out_valid <= {out_valid[0], result && stage[4].out};
      out_index[0] <= stage[4].out_index;
      out_index[1] <= out_index[0];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_offset
    logic        offset_clk;
    logic [15:0] offset_hold;

    c2c_clock_gate u_gate (
      .clk     (clk),
      .enable  (out_valid[1] && (out_index[1] == 3'(k))),
      .scan_en (scan_en),
      .gclk    (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset_hold <= offset;
    end

    assign res_offset[k] = offset_hold;
  end

endmodule
