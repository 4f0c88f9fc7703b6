`timescale 1ns/1ps

module bist_faults_tb;

  localparam logic [6:0]  REG_CONTROL = 7'h01;
  localparam logic [6:0]  REG_COMMAND = 7'h02;
  localparam logic [6:0]  REG_STATUS = 7'h03;
  localparam logic [6:0]  REG_BIST_FAIL = 7'h05;
  localparam logic [15:0] STICKY = 16'hFFF0;
  localparam int          IDLE = 0;
  localparam int          BIST_RUNNING = 1;
  localparam int          BIST_DONE = 2;
  localparam int          BIST_PASS = 3;
  localparam int          BIST_REFUSED = 9;
  localparam real         CORE_PERIOD = 8.333;
  localparam real         LINK_PERIOD = 16.667;
  localparam real         SPI_PERIOD = 50.0;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_clk = 1'b0;
  logic [31:0] link_data = 32'd0;
  logic [1:0]  link_frame = 2'd0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         link_pause;
  wire         ofs_clk;
  wire         ofs_strobe;
  wire  [7:0]  ofs_data;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire  [11:0] bist_fail;

  ruffe_c2c dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_frame (link_frame),
    .link_pause (link_pause),
    .ofs_clk    (ofs_clk),
    .ofs_strobe (ofs_strobe),
    .ofs_data   (ofs_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CLOCKS
  // link_clk starts 1.5 ns late so that its edges never share a time step
  // with clk_core.
  longint core_cycles = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.5;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  always @(posedge clk_core)
    core_cycles++;

  // FAULT SITES
  // The include is written for each build. It holds the tasks apply_fault and
  // clear_fault, which force and release one read-data pin of macro i.
  `include "bist_fault_sites.svh"

  // SPI MASTER
  task spi_frame(input logic [31:0] frame, output logic [15:0] read_data);
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      #(SPI_PERIOD / 4.0);
      spi_mosi = frame[31 - bit_index];
      #(SPI_PERIOD / 4.0 - 1.0);
      if (bit_index >= 16)
        read_data[31 - bit_index] = spi_miso;
      #1.0;
      spi_sclk = 1'b1;
      #(SPI_PERIOD / 2.0);
      if (bit_index < 31)
        spi_sclk = 1'b0;
    end
    #(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
  endtask

  task reg_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b1, address, 8'h00, data}, ignored);
  endtask

  task reg_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b0, address, 8'h00, 16'h0000}, data);
  endtask

  // BIST RUN
  // The fault stays on from before the start until the result is read.
  task bist_run(input int index);
    logic [15:0] start_status;
    logic [15:0] end_status;
    logic [15:0] register;
    logic [11:0] pins;
    logic        done_at_start;
    longint      start_cycle;
    longint      cycles;

    if (index >= 0)
      apply_fault(index);
    reg_write(REG_COMMAND, 16'h0001);
    start_cycle = core_cycles;
    reg_read(REG_STATUS, start_status);
    done_at_start = bist_done;
    wait (bist_done === 1'b1 || core_cycles > start_cycle + 20000);
    cycles = core_cycles - start_cycle;
    repeat (4)
      @(posedge clk_core);
    pins = bist_fail;
    reg_read(REG_BIST_FAIL, register);
    reg_read(REG_STATUS, end_status);
    if (index >= 0)
      clear_fault(index);
    $display("BIST %0d done %b start_done %b running %b refused %b cycles %0d pins %03h register %03h pass %b",
             index, bist_done, done_at_start, start_status[BIST_RUNNING], start_status[BIST_REFUSED], cycles,
             pins, register[11:0], end_status[BIST_PASS]);
    $fflush();
  endtask

  // MAIN
  // +runs lists the macro indices as hex digits, with c for the clean run.
  string runs;
  logic [15:0] status;

  initial begin
    if (!$value$plusargs("runs=%s", runs))
      runs = "0123456789abc";

    #1.0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(200.0);

    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_STATUS, STICKY);
    reg_read(REG_STATUS, status);
    $display("STATUS %04h after reset", status);
    $fflush();

    for (int position = 0; position < runs.len(); position++) begin
      case (runs[position])
        "0", "1", "2", "3", "4", "5", "6", "7", "8", "9": bist_run(runs[position] - "0");
        "a": bist_run(10);
        "b": bist_run(11);
        "c": bist_run(-1);
        default: $display("BIST BAD RUN %s", runs.substr(position, position));
      endcase
    end
    $display("BIST END %0d", core_cycles);
    $finish;
  end

endmodule
