`timescale 1ns/1ps

module ruffe_c2c_tb;

  // SIZES
  localparam int MAX_WRITES = 4096;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_BYTES = 65536;
  localparam int SWEEP_POSITIONS = 8;
  localparam int MAX_REPORTED = 12;

  // REGISTER MAP
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_COMMAND = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_MASK = 7'h04;
  localparam logic [6:0] REG_BIST_FAIL = 7'h05;
  localparam logic [6:0] REG_LINE_ZONES = 7'h06;
  localparam logic [6:0] REG_BAND_HEIGHT = 7'h07;
  localparam logic [6:0] REG_SOLVER = 7'h08;
  localparam logic [6:0] REG_BAND_COUNT = 7'h09;
  localparam logic [6:0] REG_INK_RA = 7'h10;
  localparam logic [6:0] REG_LUT_ADDR = 7'h18;
  localparam logic [6:0] REG_LUT_WDATA_LO = 7'h19;
  localparam logic [6:0] REG_LUT_WDATA_HI = 7'h1A;
  localparam logic [6:0] REG_LUT_RDATA_LO = 7'h1B;
  localparam logic [6:0] REG_LUT_RDATA_HI = 7'h1C;

  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] LINK_RESET = 16'h0002;
  localparam logic [15:0] PIPE_RESET = 16'h0004;
  localparam logic [15:0] STICKY = 16'hFFF0;

  // STATUS BITS
  localparam int IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_PASS = 3;
  localparam int BAND_SENT = 4;
  localparam int BAND_DROPPED = 5;
  localparam int PIVOT_FAILED = 6;
  localparam int INTERLOCK = 7;
  localparam int REFUSED = 8;
  localparam int BIST_REFUSED = 9;
  localparam int LINK_OVERFLOW = 10;
  localparam int FRAME_ERROR = 11;

  // CHIP PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_clk = 1'b0;
  logic [31:0] link_data = 32'h0;
  logic [1:0]  link_frame = 2'b00;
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

  // The scan outputs share ofs_data[3:0] in test mode, so the port monitors leave them out there
  wire  [7:0]  ofs_byte = {ofs_data[7:4], test_mode ? 4'h0 : ofs_data[3:0]};

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  real   core_period = 8.333;
  real   link_period = 16.667;
  real   spi_period = 50.0;
  real   watchdog_ns = 2.0e6;
  int    seed = 1;
  bit    setup_done = 1'b0;
  int    error_count = 0;
  longint core_cycles = 0;

  // CASE DATA
  logic [31:0] case_counts [0:3];
  logic [23:0] case_writes [0:MAX_WRITES-1];
  logic [35:0] case_link [0:MAX_WORDS-1];
  logic [8:0]  case_frames [0:MAX_BYTES-1];
  logic [15:0] case_registers [0:127];
  logic [29:0] case_lut [0:511];
  bit          case_lut_written [0:511];
  int          write_count = 0;
  int          word_count = 0;
  int          byte_count = 0;
  int          frame_count = 0;
  int          frame_bytes = 0;
  int          first_lut_index = -1;

  // FAILURE REPORTING

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTED)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count == MAX_REPORTED) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
      wait (error_count < 0);
    end
  endtask

  // $finish ends the run at the end of the time step, so the caller is stopped here
  task automatic fail_now(input string message);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    $finish;
    wait (error_count < 0);
  endtask

  // CLOCKS
  // Each clock starts at a random phase, so the crossings see a new alignment in every run.
  // core_hold stops clk_core low, which the pause run uses to fill the FIFO with no reads.
  // link_hold stops link_clk low, so that only clk_core can clock the link domain in test mode.

  bit core_hold = 1'b0;
  bit link_hold = 1'b0;

  initial begin
    wait (setup_done);
    #(core_period * $urandom_range(0, 999) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
      if (core_hold)
        wait (!core_hold);
    end
  end

  initial begin
    wait (setup_done);
    #(link_period * $urandom_range(0, 999) / 1000.0);
    forever begin
      link_clk = 1'b1;
      #(link_period / 2.0);
      link_clk = 1'b0;
      #(link_period / 2.0);
      if (link_hold)
        wait (!link_hold);
    end
  end

  always @(posedge clk_core)
    core_cycles++;

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail_now($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // LINK DRIVER
  // The FPGA samples link_pause once a cycle and acts on it link_lag cycles later, so up to
  // link_lag more words follow a pause. Idle cycles carry random data with code 00.

  logic [33:0] link_queue [$];
  int          link_lag = 3;
  logic [3:0]  link_go = 4'b0000;
  logic        pause_seen = 1'b1;
  int          words_launched = 0;
  int          stream_first = -1;
  int          stream_last = -1;
  realtime     stream_start_time = 0.0;
  realtime     stream_end_time = 0.0;
  int          pause_cycles = 0;

  always @(negedge link_clk)
    pause_seen = link_pause;

  initial begin
    logic [33:0] word;
    bit send;
    real launch_delay;
    word = 34'h0;
    send = 1'b0;
    wait (setup_done);
    forever begin
      @(posedge link_clk);
      link_go = {link_go[2:0], !pause_seen};
      if (pause_seen && rst_n)
        pause_cycles++;
      send = link_go[link_lag] && (link_queue.size() > 0);
      if (send) begin
        word = link_queue.pop_front();
        if (words_launched == stream_first)
          stream_start_time = $realtime;
        if (words_launched == stream_last)
          stream_end_time = $realtime;
        words_launched++;
      end
      launch_delay = 2.0 + 8.8 * $urandom_range(0, 1000) / 1000.0;
      #(launch_delay);
      if (send) begin
        link_frame = word[33:32];
        link_data = word[31:0];
      end else begin
        link_frame = 2'b00;
        link_data = $urandom;
      end
    end
  end

  // PAUSE RULE
  // A lower bound of the FIFO fill: every captured word adds one, and the core takes at most one
  // pixel (two words) every three core cycles. While the core runs, eight more words are allowed
  // for its input registers, while clk_core is held the bound is exact. Once the bound says that
  // ten or fewer entries are free, link_pause must be high at the FPGA within five link cycles
  // (four to the pause flop, one to sample it).

  bit pause_check = 1'b0;
  int fill_bound = 0;
  int fill_phase = 0;
  int fill_high_cycles = 0;
  int fill_bound_peak = 0;

  always @(posedge clk_core) begin
    if (pause_check) begin
      fill_phase++;
      if (fill_phase == 3) begin
        fill_phase = 0;
        fill_bound = (fill_bound > 2) ? fill_bound - 2 : 0;
      end
    end else begin
      fill_phase = 0;
      fill_bound = 0;
    end
  end

  always @(posedge link_clk) begin
    if (pause_check && link_frame != 2'b00)
      fill_bound++;
    if (fill_bound > fill_bound_peak)
      fill_bound_peak = fill_bound;
    if (pause_check && fill_bound >= (core_hold ? 22 : 22 + 8))
      fill_high_cycles++;
    else
      fill_high_cycles = 0;
    if (fill_high_cycles > 5 && !pause_seen)
      fail($sformatf("link_pause low with at least %0d words in the FIFO", core_hold ? fill_bound : fill_bound - 8));
  end

  // OFFSET PORT MONITOR
  // Frames are the runs of ofs_strobe. While compare_on is set, every byte is checked in order
  // against the case's frames and every run must hold whole frames.

  bit          compare_on = 1'b0;
  bit          cut_allowed = 1'b0;
  bit          port_quiet = 1'b0;
  int          expect_index = 0;
  int          frames_received = 0;
  int          run_bytes = 0;
  int          cut_length = -1;
  int          runs_seen = 0;
  int          mismatches = 0;
  logic [7:0]  run_first_byte = 8'h00;
  logic [7:0]  last_run_first_byte = 8'h00;
  realtime     run_start_time = 0.0;

  // The port is judged only once rst_n has been driven low: before that, the flops of a
  // netlist hold whatever value the simulator started them with.
  bit          port_reset_acted = 1'b0;

  always @(negedge rst_n)
    port_reset_acted = 1'b1;

  always @(posedge ofs_clk) begin
    if (port_reset_acted) begin
      if (port_quiet && (ofs_strobe || ofs_byte != 8'h00))
        fail($sformatf("offset port active (strobe %b, data %02h) while it must be quiet", ofs_strobe, ofs_byte));
      if (!ofs_strobe && ofs_byte != 8'h00)
        fail($sformatf("ofs_data %02h with ofs_strobe low", ofs_byte));
      if (ofs_strobe) begin
        if (run_bytes == 0) begin
          run_first_byte = ofs_byte;
          run_start_time = $realtime;
        end
        if (compare_on) begin
          if (expect_index >= byte_count) begin
            fail($sformatf("offset byte %02h beyond the %0d expected frames", ofs_byte, frame_count));
          end else if (ofs_byte != case_frames[expect_index][7:0]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("frame %0d byte %0d is %02h, expected %02h", expect_index / frame_bytes,
                             expect_index % frame_bytes, ofs_byte, case_frames[expect_index][7:0]));
          end
          expect_index++;
          if (frame_bytes > 0 && expect_index % frame_bytes == 0)
            frames_received++;
        end
        run_bytes++;
      end else if (run_bytes > 0) begin
        if (compare_on && frame_bytes > 0 && run_bytes % frame_bytes != 0) begin
          if (cut_allowed) begin
            cut_length = run_bytes;
            cut_allowed = 1'b0;
            compare_on = 1'b0;
          end else begin
            fail($sformatf("offset frame of %0d bytes, expected %0d", run_bytes, frame_bytes));
          end
        end
        last_run_first_byte = run_first_byte;
        runs_seen++;
        run_bytes = 0;
      end
    end
  end

  // OFFSET PORT WINDOW
  // ofs_data and ofs_strobe may change only at the core edge after an ofs_clk rise (multicycle
  // exception of the offset port), and ofs_clk must run at clk_core / 4 once started.

  logic [2:0]  ofs_clk_history = 3'b000;
  logic [8:0]  ofs_port_before = 9'h000;
  int          cycles_out_of_reset = 0;
  bit          ofs_clk_running = 1'b0;
  int          reset_samples = 0;
  bit          reset_seen = 1'b0;

  always @(negedge clk_core) begin
    if (!rst_n) begin
      reset_samples++;
      cycles_out_of_reset = 0;
      ofs_clk_running = 1'b0;
      ofs_clk_history = 3'b000;
      ofs_port_before = 9'h000;
      if (reset_samples >= 2) begin
        reset_seen = 1'b1;
        if (link_pause !== 1'b1 || ofs_clk !== 1'b0 || ofs_strobe !== 1'b0 || ofs_byte !== 8'h00 ||
            spi_miso !== 1'b0 || irq !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 12'h000)
          fail($sformatf("ports during rst_n: pause %b ofs_clk %b strobe %b data %02h miso %b irq %b bist %b/%03h",
                         link_pause, ofs_clk, ofs_strobe, ofs_byte, spi_miso, irq, bist_done, bist_fail));
      end
    end else if (reset_seen) begin
      reset_samples = 0;
      ofs_clk_history = {ofs_clk_history[1:0], ofs_clk};
      if (cycles_out_of_reset >= 2) begin
        if ({ofs_strobe, ofs_byte} != ofs_port_before && !(ofs_clk_history[1] && !ofs_clk_history[2]))
          fail($sformatf("offset port changed from %03h to %03h outside its window", ofs_port_before,
                         {ofs_strobe, ofs_byte}));
        if (ofs_clk_history[0] && !ofs_clk_history[1])
          ofs_clk_running = 1'b1;
        else if (ofs_clk_running && ofs_clk_history[0] == ofs_clk_history[2])
          fail("ofs_clk is not clk_core divided by 4");
      end
      ofs_port_before = {ofs_strobe, ofs_byte};
      cycles_out_of_reset++;
    end
  end

  // RESET PORT CHECKS

  bit      pause_expected = 1'b0;
  logic [15:0] irq_mask_written = 16'h0000;
  realtime irq_quiet_from = 0.0;

  always @(negedge link_clk)
    if (pause_expected && link_pause !== 1'b1)
      fail("link_pause low during link_reset");

  always @(negedge clk_core)
    if (rst_n && reset_seen && irq_mask_written == 16'h0000 && $realtime > irq_quiet_from && irq)
      fail("irq high while IRQ_MASK is 0");

  // SPI MASTER
  // Mode as the chip: MOSI changes while spi_sclk is low, MISO is sampled just before each rising
  // edge. The 32nd edge can be held back until spi_gate is set, to place a write precisely.

  int      spi_edges = 0;
  realtime spi_last_edge = 0.0;
  realtime spi_cs_rise = 0.0;
  bit      spi_gate = 1'b0;

  task automatic spi_transfer(input logic [31:0] frame, input int edges, input real cs_delay,
                              input bit gated, output logic [15:0] read_data);
    real setup;
    read_data = 16'h0000;
    if (rst_n && spi_miso !== 1'b0)
      fail("spi_miso not low while spi_cs_n is high");
    spi_edges = 0;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      setup = 2.0 + 8.0 * $urandom_range(0, 1000) / 1000.0;
      #(setup);
      spi_mosi = frame[31 - bit_index];
      #(spi_period / 2.0 - setup - 1.0);
      if (gated && bit_index == 31)
        wait (spi_gate);
      if (bit_index >= 16)
        read_data[31 - bit_index] = spi_miso;
      #1.0;
      spi_sclk = 1'b1;
      spi_edges++;
      spi_last_edge = $realtime;
      if (bit_index < edges - 1) begin
        #(spi_period / 2.0);
        spi_sclk = 1'b0;
      end
    end
    if (cs_delay < spi_period / 2.0) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      spi_cs_rise = $realtime;
      #(spi_period / 2.0 - cs_delay);
      spi_sclk = 1'b0;
    end else begin
      #(spi_period / 2.0);
      spi_sclk = 1'b0;
      #(cs_delay - spi_period / 2.0);
      spi_cs_n = 1'b1;
      spi_cs_rise = $realtime;
    end
    spi_mosi = 1'b0;
    spi_edges = 0;
    #(spi_period);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data, input real cs_delay = 25.0,
                           input bit gated = 1'b0);
    logic [15:0] ignored;
    // A new mask counts from the start of its frame, a cleared one 200 ns after it
    if (address == REG_IRQ_MASK && (data & STICKY) != 16'h0000)
      irq_mask_written = data & STICKY;
    spi_transfer({1'b1, address, 8'h00, data}, 32, cs_delay, gated, ignored);
    if (address == REG_IRQ_MASK) begin
      irq_mask_written = data & STICKY;
      irq_quiet_from = $realtime + 200.0;
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer({1'b0, address, 8'h00, 16'h0000}, 32, 25.0, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  task automatic read_status(output logic [15:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_idle(input real timeout_ns);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + timeout_ns;
    status = 16'h0000;
    while (!status[IDLE] && $realtime < limit)
      read_status(status);
    if (!status[IDLE])
      fail_now($sformatf("STATUS.idle still 0 after %0.0f ns (STATUS %04h)", timeout_ns, status));
  endtask

  // CASE LOADING

  task automatic load_case(input string name);
    string folder;
    logic [6:0] address;
    logic [15:0] data;
    int lut_address;
    logic [15:0] lut_low;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 4; index++)
      case_counts[index] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[3] === 32'hFFFF_FFFF)
      fail_now({"cannot read ", folder, "counts.hex"});
    write_count = int'(case_counts[0]);
    word_count = int'(case_counts[1]);
    byte_count = int'(case_counts[2]);
    frame_count = int'(case_counts[3]);
    if (write_count < 1 || write_count > MAX_WRITES || word_count < 1 || word_count > MAX_WORDS ||
        byte_count < 1 || byte_count > MAX_BYTES || frame_count < 1 || byte_count % frame_count != 0)
      fail_now($sformatf("case %s has counts %0d %0d %0d %0d out of range", name, write_count, word_count,
                         byte_count, frame_count));
    frame_bytes = byte_count / frame_count;

    for (int index = 0; index < MAX_WRITES; index++)
      case_writes[index] = 24'hFFFFFF;
    for (int index = 0; index < MAX_WORDS; index++)
      case_link[index] = 36'hF_FFFF_FFFF;
    for (int index = 0; index < MAX_BYTES; index++)
      case_frames[index] = 9'h100;
    $readmemh({folder, "writes.hex"}, case_writes, 0, write_count - 1);
    $readmemh({folder, "link.hex"}, case_link, 0, word_count - 1);
    $readmemh({folder, "frames.hex"}, case_frames, 0, byte_count - 1);
    if (case_writes[write_count - 1][23])
      fail_now({"cannot read ", folder, "writes.hex"});
    if (case_link[word_count - 1][35:34] != 2'b00)
      fail_now({"cannot read ", folder, "link.hex"});
    if (case_frames[byte_count - 1][8])
      fail_now({"cannot read ", folder, "frames.hex"});
    if (case_writes[write_count - 1] != 24'h010001)
      fail_now({"last write of ", name, " does not set CONTROL.enable"});

    // Register and LUT contents after the case's writes
    for (int index = 0; index < 128; index++)
      case_registers[index] = 16'h0000;
    case_registers[REG_LINE_ZONES] = 16'h0008;
    case_registers[REG_BAND_HEIGHT] = 16'h0040;
    case_registers[REG_SOLVER] = 16'h1402;
    case_registers[REG_INK_RA + 0] = 16'h0840;
    case_registers[REG_INK_RA + 1] = 16'h4002;
    case_registers[REG_INK_RA + 2] = 16'h400A;
    case_registers[REG_INK_RA + 3] = 16'h4008;
    case_registers[REG_INK_RA + 4] = 16'h0C02;
    case_registers[REG_INK_RA + 5] = 16'h4040;
    for (int index = 0; index < 512; index++) begin
      case_lut[index] = 30'h0;
      case_lut_written[index] = 1'b0;
    end
    lut_address = 0;
    lut_low = 16'h0000;
    first_lut_index = -1;
    for (int index = 0; index < write_count; index++) begin
      address = case_writes[index][22:16];
      data = case_writes[index][15:0];
      case_registers[address] = data;
      if (address == REG_LUT_ADDR)
        lut_address = int'(data[8:0]);
      if (address == REG_LUT_WDATA_LO)
        lut_low = data;
      if (address == REG_LUT_WDATA_HI) begin
        case_lut[lut_address] = {data[13:0], lut_low};
        case_lut_written[lut_address] = 1'b1;
        if (first_lut_index < 0)
          first_lut_index = lut_address;
        lut_address = (lut_address + 1) % 512;
      end
    end
    if (frame_bytes != 2 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]))
      fail_now($sformatf("case %s: %0d bytes a frame, but LINE_ZONES is %0d", name, frame_bytes,
                         case_registers[REG_LINE_ZONES][3:0]));
    $display("case %s: %0d writes, %0d link words, %0d frames of %0d bytes", name, write_count, word_count,
             frame_count, frame_bytes);
  endtask

  // CASE STEPS

  // A rerun after link_reset, pipe_reset or a cleared enable skips the LUT, which those keep
  task automatic apply_case_writes(input bit with_lut = 1'b1);
    logic [6:0] address;
    for (int index = 0; index < write_count; index++) begin
      address = case_writes[index][22:16];
      if (with_lut || address < REG_LUT_ADDR || address > REG_LUT_WDATA_HI)
        reg_write(address, case_writes[index][15:0]);
    end
  endtask

  task automatic stream_case();
    if (link_queue.size() != 0)
      fail("link queue not empty at the start of a case stream");
    stream_first = words_launched + link_queue.size();
    stream_last = stream_first + word_count - 1;
    pause_cycles = 0;
    for (int index = 0; index < word_count; index++)
      link_queue.push_back(case_link[index][33:0]);
  endtask

  task automatic stream_random(input int words, input int line_words);
    logic [1:0] code;
    for (int index = 0; index < words; index++) begin
      code = 2'b01;
      if (index % line_words == 0)
        code = ($urandom_range(0, 3) == 0) ? 2'b11 : 2'b10;
      else if ($urandom_range(0, 99) == 0)
        code = 2'($urandom_range(0, 3));
      link_queue.push_back({code, 32'($urandom)});
    end
  endtask

  task automatic stop_stream();
    link_queue.delete();
    repeat (6)
      @(posedge link_clk);
  endtask

  task automatic wait_stream_done(input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (link_queue.size() != 0 && $realtime < limit)
      #(100.0);
    if (link_queue.size() != 0)
      fail_now($sformatf("link stream stalled with %0d words left", link_queue.size()));
    repeat (2)
      @(posedge link_clk);
  endtask

  task automatic monitor_start(input bit allow_cut);
    expect_index = 0;
    frames_received = 0;
    mismatches = 0;
    cut_length = -1;
    cut_allowed = allow_cut;
    compare_on = 1'b1;
  endtask

  task automatic start_case(input bit allow_cut = 1'b0, input bit with_lut = 1'b1);
    monitor_start(allow_cut);
    apply_case_writes(with_lut);
    stream_case();
  endtask

  // Waits for every expected frame and a margin for extra ones, then checks the sticky flags.
  task automatic finish_case(input bit expect_pivot_failed = 1'b0);
    realtime limit;
    logic [15:0] status;
    wait_stream_done(word_count * link_period * 2.5 + 100.0e3);
    limit = $realtime + 400.0e3;
    while (frames_received < frame_count && $realtime < limit)
      #(200.0);
    if (frames_received < frame_count)
      fail_now($sformatf("%0d of %0d frames received (%0d bytes)", frames_received, frame_count, expect_index));
    #(20.0e3);
    if (expect_index != byte_count || frames_received != frame_count)
      fail($sformatf("%0d bytes received, expected %0d", expect_index, byte_count));
    compare_on = 1'b0;
    read_status(status);
    if (status[LINK_OVERFLOW])
      fail("STATUS.link_overflow set");
    if (status[FRAME_ERROR])
      fail("STATUS.frame_error set on a well-formed stream");
    if (status[BAND_DROPPED])
      fail("STATUS.band_dropped set on a well-formed stream");
    if (!status[BAND_SENT])
      fail("STATUS.band_sent not set");
    if (expect_pivot_failed && !status[PIVOT_FAILED])
      fail("STATUS.pivot_failed not set");
    if (!expect_pivot_failed && status[PIVOT_FAILED])
      fail("STATUS.pivot_failed set, but no pivot of the case fails");
    $display("case %s: %0d frames exact, STATUS %04h, interlock %0d, link_pause high %0d link cycles",
             case_name, frames_received, status, status[INTERLOCK], pause_cycles);
  endtask

  // Ends the stream, lets complete bands go out, and clears the pipeline so that the band number
  // and the smoother start again from zero.
  task automatic clean_restart();
    stop_stream();
    compare_on = 1'b0;
    reg_write(REG_CONTROL, 16'h0000);
    wait_idle(300.0e3);
    reg_write(REG_CONTROL, PIPE_RESET);
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_STATUS, STICKY);
  endtask

  // RESETS

  task automatic chip_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    irq_mask_written = 16'h0000;
    #(100.0);
  endtask

  // Pulses a CONTROL reset bit with the two closest SPI writes. The ports are checked from 100 ns
  // after the first write has taken effect until the 32nd edge of the second.
  task automatic control_reset_pulse(input logic [15:0] reset_bit, input logic [15:0] control_after);
    fork
      reg_write(REG_CONTROL, control_after | reset_bit);
      begin
        wait (spi_edges == 32);
        #(100.0);
        if (reset_bit == LINK_RESET && link_pause !== 1'b1)
          fail("link_pause low 100 ns after the 32nd edge of the write that sets link_reset");
      end
    join
    #(100.0);
    pause_expected = (reset_bit == LINK_RESET);
    port_quiet = (reset_bit == PIPE_RESET);
    fork
      reg_write(REG_CONTROL, control_after);
      begin
        wait (spi_edges == 32);
        pause_expected = 1'b0;
        port_quiet = 1'b0;
      end
    join
  endtask

  // RUNS

  task automatic run_plain(input bit expect_pivot_failed);
    start_case();
    finish_case(expect_pivot_failed);
  endtask

  // Resets the pipeline at swept points between the end of the stream and the frame, which is
  // while the last band is being solved. Its frame must never appear, and a rerun must be exact.
  task automatic reset_while_solving();
    logic [15:0] status;
    realtime solve_window;
    realtime target;
    solve_window = run_start_time - stream_end_time;
    $display("frame %0.0f ns after the last link word", solve_window);
    if (solve_window < 5.0e3)
      fail_now("no solve window between the last link word and the frame");
    for (int position = 0; position < 4; position++) begin
      reg_write(REG_STATUS, STICKY);
      runs_seen = 0;
      stream_case();
      wait (words_launched > stream_last);
      target = stream_end_time + solve_window * (0.2 + 0.25 * position);
      spi_gate = 1'b0;
      fork
        reg_write(REG_CONTROL, ENABLE | PIPE_RESET, 25.0, 1'b1);
        begin
          wait (spi_edges == 31);
          if ($realtime < target)
            #(target - $realtime);
          spi_gate = 1'b1;
        end
      join
      spi_gate = 1'b0;
      port_quiet = 1'b1;
      reg_write(REG_CONTROL, ENABLE);
      #(solve_window * 1.5);
      port_quiet = 1'b0;
      if (runs_seen != 0)
        fail($sformatf("frame sent of a band that pipe_reset cut %0.0f ns after the last link word",
                       target - stream_end_time));
      read_status(status);
      if (status[BAND_SENT] || status[PIVOT_FAILED])
        fail($sformatf("STATUS %04h after pipe_reset while solving", status));
    end

    // The pipeline starts again from band 0
    reg_write(REG_STATUS, STICKY);
    monitor_start(1'b0);
    stream_case();
    finish_case();
  endtask

  task automatic run_singular();
    run_plain(1'b1);
    clean_restart();
    case_name = "conditioning";
    load_case(case_name);
    run_plain(1'b0);
    reset_while_solving();
  endtask

  task automatic run_workload();
    real mpixel_per_s;
    logic [15:0] status;
    start_case();
    finish_case();
    mpixel_per_s = (word_count / 2.0) / ((stream_end_time - stream_start_time) / 1000.0);
    $display("FIGURE mpixel_per_s %0.3f", mpixel_per_s);
    $display("FIGURE stream_start_ns %0.0f", stream_start_time);
    $display("FIGURE stream_end_ns %0.0f", stream_end_time);
    if (mpixel_per_s < 29.9)
      fail($sformatf("throughput %0.3f Mpixel/s under 29.9", mpixel_per_s));
    read_status(status);
    if (status[INTERLOCK])
      fail("STATUS.interlock set with 2,048-pixel lines");
  endtask

  task automatic run_mbist();
    logic [15:0] status;
    longint start_cycle;
    longint bist_cycles;

    // Refused while streaming
    start_case();
    wait (words_launched >= stream_first + word_count / 3);
    reg_write(REG_COMMAND, 16'h0001);
    #(100.0);
    read_status(status);
    if (!status[BIST_REFUSED] || status[BIST_RUNNING] || status[BIST_DONE] || bist_done)
      fail($sformatf("BIST start while streaming not refused (STATUS %04h)", status));

    // Refused after enable is cleared, while the last band is still solved
    reg_write(REG_STATUS, STICKY);
    wait (words_launched > stream_last);
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_COMMAND, 16'h0001);
    read_status(status);
    if (!status[BIST_REFUSED] || status[BIST_RUNNING] || status[IDLE])
      fail_now($sformatf("BIST start while the last band solves not refused (STATUS %04h)", status));
    finish_case();

    // BIST on all macros, refused while a reset bit is held
    wait_idle(300.0e3);
    reg_write(REG_CONTROL, PIPE_RESET);
    reg_write(REG_STATUS, STICKY);
    reg_write(REG_COMMAND, 16'h0001);
    read_status(status);
    if (!status[BIST_REFUSED] || status[BIST_RUNNING])
      fail($sformatf("BIST start with pipe_reset held not refused (STATUS %04h)", status));

    // Accepted in the first frame after STATUS shows idle again
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_STATUS, STICKY);
    wait_idle(300.0e3);
    fork
      reg_write(REG_COMMAND, 16'h0001);
      begin
        wait (spi_edges == 32);
        start_cycle = core_cycles;
      end
    join
    port_quiet = 1'b1;
    read_status(status);
    if (!status[BIST_RUNNING] || status[BIST_DONE] || status[BIST_REFUSED])
      fail($sformatf("BIST not running after its start (STATUS %04h)", status));
    reg_write(REG_LUT_ADDR, 16'h0000);
    reg_write(REG_LUT_WDATA_LO, 16'h1234);
    reg_write(REG_LUT_WDATA_HI, 16'h0567);
    reg_write(REG_CONTROL, ENABLE);
    read_status(status);
    if (!status[REFUSED])
      fail($sformatf("LUT write and enable during BIST not refused (STATUS %04h)", status));
    reg_expect(REG_CONTROL, 16'h0000, "enable set during BIST");
    reg_write(REG_STATUS, STICKY);
    reg_write(REG_CONTROL, PIPE_RESET | LINK_RESET);
    read_status(status);
    if (!status[REFUSED])
      fail($sformatf("reset bits set during BIST not refused (STATUS %04h)", status));
    reg_expect(REG_CONTROL, 16'h0000, "reset bits set during BIST");
    if (bist_done)
      fail("bist_done high while BIST is running");
    wait (bist_done || core_cycles > start_cycle + 20000);
    bist_cycles = core_cycles - start_cycle;
    if (!bist_done)
      fail_now("bist_done not high 20,000 cycles after the BIST start");
    $display("BIST done after %0d core cycles, bist_fail %03h", bist_cycles, bist_fail);
    if (bist_cycles < 5100 || bist_cycles > 5300)
      fail($sformatf("BIST took %0d cycles, expected about 5,120", bist_cycles));
    if (bist_fail != 12'h000)
      fail($sformatf("bist_fail %03h", bist_fail));
    #(100.0);
    port_quiet = 1'b0;
    read_status(status);
    if (status[BIST_RUNNING] || !status[BIST_DONE] || !status[BIST_PASS])
      fail($sformatf("STATUS %04h after a passing BIST", status));
    reg_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    repeat (100)
      @(posedge clk_core);
    if (!bist_done || bist_fail != 12'h000)
      fail("bist_done or bist_fail not static after BIST");

    // Reload and run the case again
    reg_write(REG_CONTROL, PIPE_RESET);
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_STATUS, STICKY);
    start_case();
    finish_case();
  endtask

  task automatic run_reset_alone();
    logic [15:0] status;

    // rst_n alone, at its minimum length, in mid-traffic
    apply_case_writes();
    stream_case();
    wait (words_launched >= stream_first + word_count * 2 / 5);
    chip_reset(100.0);
    reg_expect(REG_ID, 16'hC2C1, "first SPI frame after rst_n");
    reg_expect(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
    if (words_launched > stream_last)
      fail("link stream ended before the reset test");
    stop_stream();
    reg_write(REG_STATUS, STICKY);
    start_case();
    finish_case();

    // link_reset alone
    clean_restart();
    apply_case_writes(1'b0);
    stream_case();
    wait (words_launched >= stream_first + word_count * 2 / 5);
    control_reset_pulse(LINK_RESET, ENABLE);
    reg_expect(REG_CONTROL, ENABLE, "first SPI frame after link_reset");

    // The broken line may be flagged only when the next line start arrives
    wait_stream_done(word_count * link_period * 3.0);
    read_status(status);
    if (!status[FRAME_ERROR])
      fail($sformatf("line cut by link_reset did not set frame_error (STATUS %04h)", status));
    if (status[LINK_OVERFLOW])
      fail("link_overflow after link_reset");
    $display("link_reset alone: STATUS %04h", status);
    clean_restart();
    start_case(1'b0, 1'b0);
    finish_case();

    // pipe_reset alone
    clean_restart();
    apply_case_writes(1'b0);
    stream_case();
    wait (words_launched >= stream_first + word_count * 2 / 5);
    runs_seen = 0;
    control_reset_pulse(PIPE_RESET, ENABLE);
    reg_expect(REG_CONTROL, ENABLE, "first SPI frame after pipe_reset");
    wait_stream_done(word_count * link_period * 3.0);
    #(50.0e3);
    read_status(status);
    $display("pipe_reset alone: STATUS %04h, %0d frames after it", status, runs_seen);
    if (runs_seen > 0 && last_run_first_byte != 8'(runs_seen - 1))
      fail($sformatf("band number not restarted after pipe_reset (last frame %0d)", last_run_first_byte));
    clean_restart();
    start_case(1'b0, 1'b0);
    finish_case();
  endtask

  task automatic check_reset_values(input string when);
    logic [15:0] status;
    reg_expect(REG_ID, 16'hC2C1, when);
    reg_expect(REG_CONTROL, 16'h0000, when);
    reg_expect(REG_IRQ_MASK, 16'h0000, when);
    reg_expect(REG_LINE_ZONES, 16'h0008, when);
    reg_expect(REG_BAND_HEIGHT, 16'h0040, when);
    reg_expect(REG_SOLVER, 16'h1402, when);
    reg_expect(REG_INK_RA, 16'h0840, when);
    reg_expect(REG_BAND_COUNT, 16'h0000, when);
    read_status(status);
    if (status != 16'h0001)
      fail($sformatf("%s: STATUS %04h, expected 0001", when, status));
  endtask

  task automatic random_state();
    reg_write(REG_LINE_ZONES, 16'($urandom_range(1, 8)));
    reg_write(REG_BAND_HEIGHT, 16'($urandom_range(2, 64)));
    reg_write(REG_SOLVER, 16'($urandom) & 16'h1F07);
    reg_write(7'(REG_INK_RA + $urandom_range(0, 5)), 16'($urandom));
    reg_write(REG_IRQ_MASK, 16'($urandom) & STICKY);
    reg_write(REG_LUT_ADDR, 16'($urandom_range(0, 511)));
    reg_write(REG_LUT_WDATA_LO, 16'($urandom));
    reg_write(REG_LUT_WDATA_HI, 16'($urandom));
    reg_write(REG_CONTROL, ENABLE);
    stream_random(int'($urandom_range(200, 600)), 512);
  endtask

  task automatic run_reset_together();
    realtime release_after;
    real link_phase;
    for (int position = 0; position < SWEEP_POSITIONS; position++) begin
      random_state();
      #(1000.0 * $urandom_range(1, 4));
      reg_write(REG_CONTROL, ENABLE | LINK_RESET | PIPE_RESET);
      stream_random(200, 64);

      // rst_n falls "position" core cycles after the 32nd edge of a write, while it crosses to the core
      fork
        reg_write(REG_IRQ_MASK, 16'($urandom) & STICKY);
        begin
          wait (spi_edges == 32);
          #(position * core_period);
          rst_n = 1'b0;
        end
      join

      // Release at a swept phase of two link cycles, with the SPI idle for 100 ns before and after
      release_after = spi_cs_rise + 100.0;
      if ($realtime < release_after)
        #(release_after - $realtime);
      link_phase = position * 2.0 * link_period / SWEEP_POSITIONS;
      @(posedge link_clk);
      #(link_phase);
      rst_n = 1'b1;
      irq_mask_written = 16'h0000;
      irq_quiet_from = $realtime;
      #(100.0);

      check_reset_values($sformatf("after reset %0d", position));
      stop_stream();
      start_case();
      finish_case();
      reg_write(REG_CONTROL, 16'h0000);
      wait_idle(300.0e3);
    end
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] written [0:15];
    logic [6:0]  address [0:15];
    logic [15:0] mask [0:15];
    logic [6:0]  unlisted [0:4];
    int count;

    // Reset values
    reg_expect(REG_ID, 16'hC2C1, "reset value");
    reg_expect(REG_CONTROL, 16'h0000, "reset value");
    reg_expect(REG_COMMAND, 16'h0000, "reset value");
    reg_expect(REG_STATUS, 16'h0001, "reset value");
    reg_expect(REG_IRQ_MASK, 16'h0000, "reset value");
    reg_expect(REG_BIST_FAIL, 16'h0000, "reset value");
    reg_expect(REG_LINE_ZONES, 16'h0008, "reset value");
    reg_expect(REG_BAND_HEIGHT, 16'h0040, "reset value");
    reg_expect(REG_SOLVER, 16'h1402, "reset value");
    reg_expect(REG_BAND_COUNT, 16'h0000, "reset value");
    reg_expect(7'h10, 16'h0840, "reset value");
    reg_expect(7'h11, 16'h4002, "reset value");
    reg_expect(7'h12, 16'h400A, "reset value");
    reg_expect(7'h13, 16'h4008, "reset value");
    reg_expect(7'h14, 16'h0C02, "reset value");
    reg_expect(7'h15, 16'h4040, "reset value");
    reg_expect(REG_LUT_ADDR, 16'h0000, "reset value");
    reg_expect(REG_LUT_WDATA_LO, 16'h0000, "reset value");
    reg_expect(REG_LUT_WDATA_HI, 16'h0000, "write-only register");
    unlisted[0] = 7'h0A;
    unlisted[1] = 7'h0F;
    unlisted[2] = 7'h16;
    unlisted[3] = 7'h1D;
    unlisted[4] = 7'h7F;
    for (int index = 0; index < 5; index++)
      reg_expect(unlisted[index], 16'h0000, "unlisted address");

    // Back-to-back writes, spi_cs_n rising 5 ns and then 25 ns after the last edge
    address[0] = REG_IRQ_MASK;
    mask[0] = 16'hFFF0;
    address[1] = REG_LINE_ZONES;
    mask[1] = 16'h000F;
    address[2] = REG_BAND_HEIGHT;
    mask[2] = 16'h007F;
    address[3] = REG_SOLVER;
    mask[3] = 16'h1F07;
    address[4] = REG_LUT_ADDR;
    mask[4] = 16'h01FF;
    address[5] = REG_LUT_WDATA_LO;
    mask[5] = 16'hFFFF;
    for (int index = 0; index < 6; index++) begin
      address[6 + index] = 7'(REG_INK_RA + index);
      mask[6 + index] = 16'hFFFF;
    end
    count = 12;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < count; index++) begin
        written[index] = 16'($urandom);
        if (address[index] == REG_LINE_ZONES)
          written[index] = (written[index] & 16'hFFF0) | 16'($urandom_range(1, 8));
        if (address[index] == REG_BAND_HEIGHT)
          written[index] = (written[index] & 16'hFF80) | 16'($urandom_range(2, 64));
        reg_write(address[index], written[index], pass == 0 ? 5.0 : 25.0);
      end
      for (int index = 0; index < count; index++)
        reg_expect(address[index], written[index] & mask[index], $sformatf("write-read, cs_n delay pass %0d", pass));
    end

    // Frames cut short, read-only and unlisted addresses
    spi_transfer({1'b1, REG_LINE_ZONES, 8'h00, 16'h0005}, 20, 25.0, 1'b0, value);
    spi_transfer({1'b1, REG_LINE_ZONES, 8'h00, 16'h0005}, 31, 25.0, 1'b0, value);
    reg_expect(REG_LINE_ZONES, written[1] & mask[1], "frame cut short");
    reg_write(REG_ID, 16'h1234);
    reg_expect(REG_ID, 16'hC2C1, "write to ID");
    reg_write(7'h0A, 16'hFFFF);
    reg_expect(7'h0A, 16'h0000, "write to an unlisted address");
    reg_write(REG_STATUS, 16'h000F);
    reg_expect(REG_STATUS, 16'h0001, "write of 1 to STATUS[3:0]");

    // Geometry outside its range is refused
    reg_write(REG_LINE_ZONES, 16'h0000);
    reg_write(REG_LINE_ZONES, 16'h0009);
    reg_write(REG_BAND_HEIGHT, 16'h0001);
    reg_write(REG_BAND_HEIGHT, 16'h0041);
    reg_expect(REG_LINE_ZONES, written[1] & mask[1], "LINE_ZONES out of range");
    reg_expect(REG_BAND_HEIGHT, written[2] & mask[2], "BAND_HEIGHT out of range");
    read_status(status);
    if (!status[8])
      fail("STATUS.refused not set by an out-of-range write");
    reg_write(REG_STATUS, 16'h0100);

    // LUT write with address increment, and read back. A LUT read is the longest read path, and
    // every read checks the read budget, since the master samples bit 15 after the 16th edge.
    reg_write(REG_LUT_ADDR, 16'h0123);
    reg_write(REG_LUT_WDATA_LO, 16'hA5C3);
    reg_write(REG_LUT_WDATA_HI, 16'hF21E);
    reg_expect(REG_LUT_ADDR, 16'h0124, "LUT_ADDR after a LUT write");
    reg_write(REG_LUT_WDATA_LO, 16'h5A3C);
    reg_write(REG_LUT_WDATA_HI, 16'h0DE1);
    reg_write(REG_LUT_ADDR, 16'h0123);
    reg_expect(REG_LUT_RDATA_LO, 16'hA5C3, "LUT read");
    reg_expect(REG_LUT_RDATA_HI, 16'h321E, "LUT read");
    reg_write(REG_LUT_ADDR, 16'h0124);
    reg_expect(REG_LUT_RDATA_LO, 16'h5A3C, "LUT read");
    reg_expect(REG_LUT_RDATA_HI, 16'h0DE1, "LUT read");

    // A C write in the frame right after the one that sets enable is refused. Frames never
    // overlap, so this is as close as the pins allow: the write reaches the core about 200 core
    // cycles after enable, and is refused on enable itself, which unlike the pipeline status
    // is not delayed on its way to the decode.
    reg_write(REG_LINE_ZONES, 16'h0002);
    reg_write(REG_CONTROL, ENABLE, 5.0);
    reg_write(REG_SOLVER, ~written[3]);
    read_status(status);
    if (!status[REFUSED] || status[IDLE])
      fail($sformatf("SOLVER write right after enable not refused (STATUS %04h)", status));
    reg_expect(REG_SOLVER, written[3] & mask[3], "SOLVER written in the frame after enable was set");

    // Sticky bits: refused, bist_refused and frame_error
    reg_write(REG_LINE_ZONES, 16'h0003);
    reg_write(REG_COMMAND, 16'h0001);
    link_queue.push_back({2'b10, 32'h0011_2233});
    link_queue.push_back({2'b01, 32'h4455_6677});
    link_queue.push_back({2'b01, 32'h0899_AABB});
    link_queue.push_back({2'b01, 32'hCCDD_EEFF});
    link_queue.push_back({2'b10, 32'h0011_2233});
    link_queue.push_back({2'b01, 32'h4455_6677});
    wait_stream_done(10.0e3);
    #(500.0);
    reg_expect(REG_LINE_ZONES, 16'h0002, "C register written while enabled");
    read_status(status);
    if ((status & 16'h0BD0) != 16'h0B00)
      fail($sformatf("STATUS %04h, expected frame_error, bist_refused and refused", status));
    if (irq)
      fail("irq high with IRQ_MASK 0");

    // irq follows IRQ_MASK, and write-1-to-clear leaves the other bits
    // Both writes must take effect at the pin within the 100 ns write budget
    fork
      reg_write(REG_IRQ_MASK, 16'h0200);
      begin
        wait (spi_edges == 32);
        #(100.0);
        if (!irq)
          fail("irq low 100 ns after the 32nd edge of an IRQ_MASK write that enables bist_refused");
      end
    join
    fork
      reg_write(REG_STATUS, 16'h0200);
      begin
        wait (spi_edges == 32);
        #(100.0);
        if (irq)
          fail("irq high 100 ns after the 32nd edge of the write that clears bist_refused");
      end
    join
    read_status(status);
    if (status[BIST_REFUSED] || !status[REFUSED] || !status[FRAME_ERROR])
      fail($sformatf("STATUS %04h after clearing bist_refused", status));
    reg_write(REG_STATUS, 16'h0100);
    read_status(status);
    if (status[REFUSED] || !status[FRAME_ERROR])
      fail($sformatf("STATUS %04h after clearing refused", status));
    reg_write(REG_IRQ_MASK, 16'h0800);
    #(200.0);
    if (!irq)
      fail("irq low with frame_error set and enabled");
    reg_write(REG_STATUS, 16'h0800);
    #(200.0);
    if (irq)
      fail("irq high after frame_error was cleared");
    reg_write(REG_CONTROL, 16'h0000);
    wait_idle(50.0e3);
    reg_write(REG_STATUS, STICKY);
    reg_expect(REG_STATUS, 16'h0001, "STATUS after clearing every sticky bit");

    // A case with band_sent as the interrupt
    reg_write(REG_IRQ_MASK, 16'h0010);
    reg_write(REG_CONTROL, PIPE_RESET);
    reg_write(REG_CONTROL, 16'h0000);
    start_case();
    finish_case();
    if (!irq)
      fail("irq low with band_sent set and enabled");
    reg_write(REG_STATUS, 16'h0010);
    #(200.0);
    if (irq)
      fail("irq high after band_sent was cleared");

    test_mode_clocks();
  endtask

  // In test mode the link domain runs on clk_core with its reset synchronizer bypassed, so with
  // link_clk stopped the pause flop must still leave its reset value once rst_n is released.
  task automatic test_mode_clocks();
    stop_stream();
    rst_n = 1'b0;
    #(100.0);
    link_hold = 1'b1;
    #(2.0 * link_period);
    test_mode = 1'b1;
    #(100.0);
    if (link_pause !== 1'b1)
      fail("link_pause not high during rst_n in test mode");
    rst_n = 1'b1;
    repeat (8)
      @(posedge clk_core);
    #(1.0);
    if (link_pause !== 1'b0)
      fail("link_pause still high 8 clk_core cycles after rst_n in test mode with link_clk stopped");

    // Back to the functional mode through a chip reset
    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    link_hold = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    irq_mask_written = 16'h0000;
    #(100.0);
    reg_expect(REG_ID, 16'hC2C1, "first SPI frame after test mode");
  endtask

  task automatic run_pause();
    int held_words;

    // The first words meet an empty FIFO that is not read
    monitor_start(1'b0);
    apply_case_writes();
    repeat (8)
      @(posedge link_clk);
    @(negedge clk_core);
    core_hold = 1'b1;
    pause_check = 1'b1;
    held_words = words_launched;
    stream_case();
    repeat (60)
      @(posedge link_clk);
    held_words = words_launched - held_words;
    $display("pause: %0d words sent with clk_core stopped, fill bound %0d", held_words, fill_bound);
    if (!pause_seen)
      fail("link_pause low with the FIFO full and clk_core stopped");
    if (held_words > 32)
      fail($sformatf("%0d words sent into the 32-entry FIFO with clk_core stopped", held_words));
    core_hold = 1'b0;

    // Then the rest of the case against a slower core
    finish_case();
    pause_check = 1'b0;
    $display("pause: FIFO fill bound peaked at %0d words", fill_bound_peak);
    if (pause_cycles == 0)
      fail("link_pause never rose while the core was slower than the link");
  endtask

  task automatic run_offset_port();
    int gate_bytes;
    realtime limit;
    gate_bytes = frame_bytes / 2 - 2;
    spi_gate = 1'b0;
    start_case(1'b1);

    // pipe_reset lands in the middle of the first frame
    fork
      reg_write(REG_CONTROL, ENABLE | PIPE_RESET, 25.0, 1'b1);
      begin
        limit = $realtime + word_count * link_period * 2.5 + 400.0e3;
        while (!(frames_received == 0 && run_bytes >= gate_bytes) && $realtime < limit)
          @(posedge ofs_clk);
        if (run_bytes < gate_bytes)
          fail_now("no offset frame arrived for pipe_reset to cut");
        spi_gate = 1'b1;
      end
    join
    spi_gate = 1'b0;
    #(300.0);
    if (run_bytes != 0)
      fail("offset frame still running 300 ns after pipe_reset");
    runs_seen = 0;
    port_quiet = 1'b1;
    fork
      reg_write(REG_CONTROL, ENABLE);
      begin
        wait (spi_edges == 32);
        port_quiet = 1'b0;
      end
    join
    if (cut_length < gate_bytes || cut_length > gate_bytes + 6)
      fail($sformatf("frame cut after %0d bytes, pipe_reset came after byte %0d", cut_length, gate_bytes));
    else
      $display("pipe_reset cut the frame after %0d of %0d bytes", cut_length, frame_bytes);
    wait_stream_done(word_count * link_period * 3.0);
    #(50.0e3);
    if (runs_seen > 0 && last_run_first_byte != 8'(runs_seen - 1))
      fail($sformatf("band number not restarted after pipe_reset (last frame %0d)", last_run_first_byte));
    clean_restart();
    start_case(1'b0, 1'b0);
    finish_case();
  endtask

  task automatic run_lut_refused();
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] height;
    logic [6:0]  ink_address;
    if (first_lut_index < 0)
      fail_now("case writes no LUT entry");
    start_case();
    wait (words_launched >= stream_first + word_count * 2 / 5);
    read_status(status);
    if (status[REFUSED])
      fail("refused set before any refused access");

    // Writes and reads of the LUT and a C register while running
    ink_address = REG_INK_RA + 7'd2;
    reg_write(REG_LUT_ADDR, 16'(first_lut_index));
    reg_write(REG_LUT_WDATA_LO, ~case_lut[first_lut_index][15:0]);
    reg_write(REG_LUT_WDATA_HI, {2'b00, ~case_lut[first_lut_index][29:16]});
    reg_expect(REG_LUT_RDATA_LO, 16'h0000, "refused LUT read");
    reg_expect(REG_LUT_RDATA_HI, 16'h0000, "refused LUT read");
    reg_write(ink_address, ~case_registers[ink_address]);
    reg_write(REG_LINE_ZONES, 16'h0003 ^ case_registers[REG_LINE_ZONES]);
    read_status(status);
    if (!status[REFUSED])
      fail($sformatf("LUT access while running not refused (STATUS %04h)", status));

    // Once enable is cleared after the stream, the last band is still solved. A C write in that
    // time is refused, because the pipeline is not idle, and must leave the frame exact.
    reg_write(REG_STATUS, 16'h0100);
    wait (words_launched > stream_last);
    reg_write(REG_CONTROL, 16'h0000);
    read_status(status);
    if (status[IDLE])
      fail_now($sformatf("pipeline idle right after the stream (STATUS %04h), nothing to refuse against", status));
    reg_write(REG_SOLVER, ~case_registers[REG_SOLVER]);
    read_status(status);
    if (!status[REFUSED] || status[IDLE])
      fail($sformatf("SOLVER write while the last band solves not refused (STATUS %04h)", status));
    reg_write(REG_STATUS, 16'h0100);

    // The pipeline becomes idle once the last frame is out. A C write in the next frame is accepted.
    height = (case_registers[REG_BAND_HEIGHT] == 16'h0002) ? 16'h0003 : 16'h0002;
    wait_idle(300.0e3);
    reg_write(REG_BAND_HEIGHT, height);
    finish_case();
    reg_expect(REG_BAND_HEIGHT, height, "BAND_HEIGHT written in the first frame after idle");
    read_status(status);
    if (status[REFUSED])
      fail($sformatf("C write in the first frame after idle refused (STATUS %04h)", status));

    // Table and settings unchanged
    reg_write(REG_CONTROL, 16'h0000);
    wait_idle(300.0e3);
    reg_write(REG_LUT_ADDR, 16'(first_lut_index));
    reg_expect(REG_LUT_RDATA_LO, case_lut[first_lut_index][15:0], "LUT word after refused writes");
    reg_expect(REG_LUT_RDATA_HI, {2'b00, case_lut[first_lut_index][29:16]}, "LUT word after refused writes");
    reg_expect(ink_address, case_registers[ink_address], "ink matrix after a refused write");
    reg_expect(REG_LINE_ZONES, case_registers[REG_LINE_ZONES] & 16'h000F, "LINE_ZONES after a refused write");
    reg_expect(REG_SOLVER, case_registers[REG_SOLVER] & 16'h1F07, "SOLVER after a refused write");

    // LUT write and read back while idle
    reg_write(REG_LUT_ADDR, 16'(first_lut_index));
    reg_write(REG_LUT_WDATA_LO, ~case_lut[first_lut_index][15:0]);
    reg_write(REG_LUT_WDATA_HI, {2'b00, ~case_lut[first_lut_index][29:16]});
    reg_expect(REG_LUT_ADDR, 16'(first_lut_index + 1) & 16'h01FF, "LUT_ADDR after a LUT write");
    reg_write(REG_LUT_ADDR, 16'(first_lut_index));
    reg_expect(REG_LUT_RDATA_LO, ~case_lut[first_lut_index][15:0], "LUT word written while idle");
    reg_expect(REG_LUT_RDATA_HI, {2'b00, ~case_lut[first_lut_index][29:16]}, "LUT word written while idle");
  endtask

  // MAIN

  initial begin
    real period_argument;
    real case_ns;
    logic [15:0] status;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    period_argument = 8.333;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    link_lag = int'($urandom_range(0, 3));

    case (test_name)
      "workload":       case_name = "workload";
      "short":          case_name = "short";
      "edges":          case_name = "solid_edges";
      "singular":       case_name = "singular";
      "pages":          case_name = "pages";
      "pause":          case_name = "short";
      "mbist", "reset_alone", "reset_together", "spi", "offset_port", "lut_refused":
                        case_name = "small";
      default:          fail_now({"unknown run '", test_name, "'"});
    endcase
    load_case(case_name);

    // The pause run models a slower core crystal and an FPGA that stops as late as it may
    if (test_name == "pause") begin
      core_period = core_period * 1.5;
      link_lag = 3;
    end
    // About three times the time of the case streams and setups that a run makes
    case_ns = word_count * link_period + write_count * 1.8e3;
    watchdog_ns = 0.5e6 + 6.0 * case_ns;
    if (test_name == "reset_alone" || test_name == "singular")
      watchdog_ns = 0.5e6 + 15.0 * case_ns;
    if (test_name == "reset_together")
      watchdog_ns = 0.5e6 + 3.0 * SWEEP_POSITIONS * case_ns;
    $display("run %s: clk_core %0.3f ns, FPGA pause lag %0d", test_name, core_period, link_lag);
    setup_done = 1'b1;

    // Power-on reset with every clock running
    #(1.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(100.0);

    case (test_name)
      "workload":       run_workload();
      "mbist":          run_mbist();
      "reset_alone":    run_reset_alone();
      "reset_together": run_reset_together();
      "spi":            run_spi();
      "pause":          run_pause();
      "short":          run_plain(1'b0);
      "edges":          run_plain(1'b0);
      "offset_port":    run_offset_port();
      "lut_refused":    run_lut_refused();
      "singular":       run_singular();
      "pages":          run_plain(1'b0);
      default:          fail_now("no run");
    endcase

    read_status(status);
    if (status[LINK_OVERFLOW])
      fail("STATUS.link_overflow set at the end of the run");
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
