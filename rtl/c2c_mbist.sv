// March C- sequencer for all twelve SRAM macros through their BIST ports.
module c2c_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic [11:0] fail,
  output logic        bist_en,
  output logic        bist_we,
  output logic        bist_re,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic [8:0]  bist_addr,
  input  logic [11:0] macro_fail
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       sequencing;
  logic [2:0] element;
  logic [8:0] index;
  logic       second_op;
  logic       paired;
  logic       last_op;
  logic       op_read;
  logic       op_value;
  logic       finds_ones;
  logic [1:0] drain;
  logic       draining;
  logic       read_delayed;
  logic       expect_delayed;

  // START
  // start comes from the register part beside the SPI pads, so it is registered here at the
  // unit's edge (design review R18). The pulse is one cycle long; a start while running is
  // ignored as before.
  logic       start_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      start_seen <= 1'b0;
    else
      start_seen <= start;

  // SEQUENCE
  // Elements 1 to 4 read and then write each address, the others take one operation.
  assign paired   = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_read  = (element == LAST_ELEMENT) || (paired && !second_op);
  assign finds_ones = (element == 3'd2) || (element == 3'd4);
  assign op_value   = paired && (finds_ones == op_read);
  assign last_op  = (element == LAST_ELEMENT) && (index == 9'd511);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sequencing <= 1'b0;
      element    <= '0;
      index      <= '0;
      second_op  <= 1'b0;
    end else if (start_seen && !running) begin
      sequencing <= 1'b1;
      element    <= '0;
      index      <= '0;
      second_op  <= 1'b0;
    end else if (sequencing) begin
      if (paired && !second_op)
        second_op <= 1'b1;
      else begin
        second_op <= 1'b0;
        index     <= index + 9'd1;
        if (index == 9'd511)
          element <= element + 3'd1;
        if (last_op)
          sequencing <= 1'b0;
      end
    end

  // BIST BUS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bist_we   <= 1'b0;
      bist_re   <= 1'b0;
      bist_data <= 1'b0;
      bist_addr <= '0;
    end else begin
      bist_we   <= sequencing && !op_read;
      bist_re   <= sequencing && op_read;
      bist_data <= op_value;
      bist_addr <= ((element == 3'd3) || (element == 3'd4)) ? ~index : index;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_clear <= 1'b0;
    else
      bist_clear <= start_seen && !running;

  // Read data reach the wrapper comparators two cycles after the read request.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_delayed   <= 1'b0;
      expect_delayed <= 1'b0;
      bist_check     <= 1'b0;
      bist_expect    <= 1'b0;
    end else begin
      read_delayed   <= bist_re;
      expect_delayed <= bist_data;
      bist_check     <= read_delayed;
      bist_expect    <= expect_delayed;
    end

  // RUN AND RESULT
  // The drain covers the last read, its check and the sticky fail flop.
  assign draining = running && !sequencing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      drain <= '0;
    else if (sequencing)
      drain <= 2'd3;
    else if (draining)
      drain <= drain - 2'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      bist_en <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
    end else if (start_seen && !running) begin
      running <= 1'b1;
      bist_en <= 1'b1;
      done    <= 1'b0;
      fail    <= '0;
    end else if (draining && (drain == 2'd0)) begin
      running <= 1'b0;
      bist_en <= 1'b0;
      done    <= 1'b1;
      fail    <= macro_fail;
    end

endmodule
