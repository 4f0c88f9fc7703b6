`timescale 1ns/1ps

module bist_window_tb;

  localparam logic [6:0]  REG_CONTROL = 7'h01;
  localparam logic [6:0]  REG_COMMAND = 7'h02;
  localparam logic [6:0]  REG_STATUS = 7'h03;
  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] STICKY = 16'hFFF0;
  localparam int          IDLE = 0;
  localparam int          BIST_RUNNING = 1;
  localparam int          BIST_DONE = 2;
  localparam int          REFUSED = 8;
  localparam real         CORE_PERIOD = 8.333;
  localparam real         LINK_PERIOD = 16.667;
  localparam real         SPI_PERIOD = 50.0;

  // Decode offsets from the rise of bist_done, and the cycles in which either outcome may occur
  localparam int          FIRST_OFFSET = -4;
  localparam int          LAST_OFFSET = 6;
  localparam int          FREE_CYCLES = 3;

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
  longint core_cycles = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.5;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  always @(posedge clk_core)
    core_cycles++;

  // CENTRAL PART AND BIST, SEEN FROM INSIDE
  // Sampled at the falling edge, so each value is the one that the core cycle numbered by
  // core_cycles works with.
  longint decode_cycle = -1;
  longint start_cycle = -1;
  longint rise_cycle = -1;
  logic   running_at_decode = 1'b0;
  logic   refused_at_decode = 1'b0;
  logic   done_before = 1'b0;

  always @(negedge clk_core) begin
    if (dut.u_core.u_regs.state == dut.u_core.u_regs.EXECUTE && dut.u_core.u_regs.write_control) begin
      decode_cycle = core_cycles;
      running_at_decode = dut.u_core.u_regs.running_seen;
      refused_at_decode = dut.u_core.u_regs.refused;
    end
    if (dut.u_core.u_regs.bist_start)
      start_cycle = core_cycles;
    if (dut.u_core.u_mbist.done && !done_before)
      rise_cycle = core_cycles;
    done_before = dut.u_core.u_mbist.done;
  end

  // SPI MASTER
  // A write's 32nd edge can be held until a given core cycle. It then rises 1 ns after the
  // falling edge of clk_core in that cycle, so the request synchronizer always takes it at the
  // next rising edge and the decode follows at a fixed distance.
  longint last_edge_cycle = -1;
  bit     edge_late = 1'b0;

  task spi_frame(input logic [31:0] frame, input longint edge_cycle, output logic [15:0] read_data);
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      #(SPI_PERIOD / 4.0);
      spi_mosi = frame[31 - bit_index];
      #(SPI_PERIOD / 4.0 - 1.0);
      if (bit_index >= 16)
        read_data[31 - bit_index] = spi_miso;
      if (bit_index == 31 && edge_cycle >= 0) begin
        edge_late = (core_cycles >= edge_cycle);
        wait (core_cycles == edge_cycle);
        @(negedge clk_core);
      end
      #1.0;
      spi_sclk = 1'b1;
      last_edge_cycle = core_cycles;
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

  task reg_write(input logic [6:0] address, input logic [15:0] data, input longint edge_cycle = -1);
    logic [15:0] ignored;
    spi_frame({1'b1, address, 8'h00, data}, edge_cycle, ignored);
  endtask

  task reg_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b0, address, 8'h00, 16'h0000}, -1, data);
  endtask

  task wait_idle();
    logic [15:0] status;
    status = 16'h0000;
    for (int attempt = 0; attempt < 50 && !status[IDLE]; attempt++)
      reg_read(REG_STATUS, status);
    if (!status[IDLE])
      stop($sformatf("STATUS %04h, the chip does not return to idle", status));
  endtask

  // RESULTS
  int steps = 0;
  int failed = 0;

  task stop(input string message);
    $display("BIST WINDOW FAIL: %s", message);
    $finish;
    wait (failed < 0);
  endtask

  // CALIBRATION
  int decode_delay;
  int bist_length;

  task calibrate();
    logic [15:0] status;
    decode_cycle = -1;
    reg_write(REG_CONTROL, 16'h0000, core_cycles + 300);
    if (decode_cycle < 0)
      stop("no decode of the calibration write");
    decode_delay = int'(decode_cycle - last_edge_cycle);

    start_cycle = -1;
    rise_cycle = -1;
    reg_write(REG_COMMAND, 16'h0001);
    wait (start_cycle >= 0);
    wait (rise_cycle >= 0 || core_cycles > start_cycle + 20000);
    if (rise_cycle < 0)
      stop("bist_done did not rise within 20,000 cycles of the start");
    bist_length = int'(rise_cycle - start_cycle);
    $display("calibration: decode %0d cycles after the last SPI edge, bist_done rises %0d cycles after bist_start",
             decode_delay, bist_length);
  endtask

  // STEP
  // One BIST run, with the CONTROL write that sets enable decoded offset cycles from the rise of
  // bist_done. Refused means enable stays clear and refused is set, and STATUS.bist_running as the
  // decode saw it must say the same.
  task step(input int offset);
    logic [15:0] status;
    logic [15:0] control;
    longint target;
    bit accepted;
    string problems;

    reg_write(REG_STATUS, STICKY);
    start_cycle = -1;
    rise_cycle = -1;
    decode_cycle = -1;
    reg_write(REG_COMMAND, 16'h0001);
    wait (start_cycle >= 0);
    reg_read(REG_STATUS, status);
    if (!status[BIST_RUNNING] || status[BIST_DONE])
      stop($sformatf("offset %0d: STATUS %04h after the BIST start", offset, status));

    target = start_cycle + bist_length + offset;
    wait (core_cycles >= target - decode_delay - 250);
    reg_write(REG_CONTROL, ENABLE, target - decode_delay);
    wait (bist_done === 1'b1 && core_cycles > target);
    repeat (4)
      @(posedge clk_core);
    reg_read(REG_CONTROL, control);
    reg_read(REG_STATUS, status);

    problems = "";
    if (edge_late || decode_cycle != target)
      problems = {problems, $sformatf("; decode landed at cycle %0d, not %0d", decode_cycle, target)};
    if (rise_cycle != start_cycle + bist_length)
      problems = {problems, $sformatf("; bist_done rose at cycle %0d, not %0d", rise_cycle, start_cycle + bist_length)};
    accepted = control[0];
    if (status[REFUSED] == accepted || refused_at_decode == accepted)
      problems = {problems, $sformatf("; enable %b with refused %b", accepted, status[REFUSED])};
    if (running_at_decode == accepted)
      problems = {problems, $sformatf("; STATUS.bist_running %b at the decode, enable %b", running_at_decode, accepted)};
    if (offset < 0 && accepted)
      problems = {problems, "; accepted before bist_done rose"};
    if (offset >= FREE_CYCLES && !accepted)
      problems = {problems, $sformatf("; refused %0d cycles after bist_done rose", offset)};

    steps++;
    if (problems != "")
      failed++;
    $display("offset %3d: decode at cycle %0d, bist_done rose at %0d, STATUS.bist_running %b, enable %s  %s%s",
             offset, decode_cycle, rise_cycle, running_at_decode, accepted ? "accepted" : "refused ",
             problems == "" ? "PASS" : "FAIL", problems == "" ? "" : {" (", problems.substr(2, problems.len() - 1), ")"});
    $fflush();

    reg_write(REG_CONTROL, 16'h0000);
    wait_idle();
  endtask

  // MAIN
  initial begin
    #1.0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(200.0);
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_STATUS, STICKY);

    calibrate();
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      step(offset);

    if (failed == 0)
      $display("BIST WINDOW PASS: %0d offsets, refused before the rise, accepted from %0d cycles after it", steps,
               FREE_CYCLES);
    else
      $display("BIST WINDOW FAIL: %0d of %0d offsets", failed, steps);
    $finish;
  end

  initial begin
    #(5.0e6);
    stop("watchdog after 5 ms");
  end

endmodule
