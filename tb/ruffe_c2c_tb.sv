`timescale 1ns/1ps

// A stuck read-data bit of one SRAM macro, which the bench's macro models apply
package bench_faults;
  int stuck_macro = -1;                // bist_fail bit of the faulty macro, -1 for none
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
endpackage

module ruffe_c2c_tb;

  // SIZES
  localparam int MAX_WRITES = 4096;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_BYTES = 65536;
  localparam int MAX_FRAMES = 256;
  localparam int SWEEP_POSITIONS = 8;
  localparam int MAX_REPORTED = 12;
  localparam real LINE_SETTLE_NS = 30.0e3;
  localparam int LAST_OFFSET_DELAY = 3;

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
  localparam logic [15:0] FRAME_CHECK = 16'h0008;
  localparam logic [15:0] STICKY = 16'hFFF0;
  localparam logic [15:0] DESIGN_ID = 16'hC2C2;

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
  bit          case_checked = 1'b0;   // the case's frames end with the check byte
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
  // against the case's frames and every run must hold exactly one frame. A case frame that ends
  // with the check byte is expected without it where frame_checked is cleared.

  bit          compare_on = 1'b0;
  bit          cut_allowed = 1'b0;
  bit          port_quiet = 1'b0;
  bit          frame_checked [0:MAX_FRAMES-1];
  int          expect_index = 0;
  int          frames_received = 0;
  int          run_frame = 0;
  int          run_bytes = 0;
  int          cut_length = -1;
  int          runs_seen = 0;
  int          mismatches = 0;
  logic [7:0]  run_first_byte = 8'h00;
  logic [7:0]  last_run_first_byte = 8'h00;
  int          last_run_length = 0;
  realtime     run_start_time = 0.0;

  // The port is judged only once rst_n has been driven low: before that, the flops of a
  // netlist hold whatever value the simulator started them with.
  bit          port_reset_acted = 1'b0;

  always @(negedge rst_n)
    port_reset_acted = 1'b1;

  function automatic int sent_bytes(input int frame);
    return frame_bytes - int'(case_checked && !frame_checked[frame]);
  endfunction

  function automatic int expected_bytes();
    int total;
    total = 0;
    for (int frame = 0; frame < frame_count; frame++)
      total += sent_bytes(frame);
    return total;
  endfunction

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
          run_frame = frames_received;
        end
        if (compare_on) begin
          if (run_frame >= frame_count) begin
            fail($sformatf("offset byte %02h beyond the %0d expected frames", ofs_byte, frame_count));
          end else if (run_bytes >= sent_bytes(run_frame)) begin
            fail($sformatf("offset byte %02h after the %0d bytes of frame %0d", ofs_byte, sent_bytes(run_frame),
                           run_frame));
          end else begin
            if (ofs_byte != case_frames[run_frame * frame_bytes + run_bytes][7:0]) begin
              mismatches++;
              if (mismatches <= 8)
                fail($sformatf("frame %0d byte %0d is %02h, expected %02h", run_frame, run_bytes, ofs_byte,
                               case_frames[run_frame * frame_bytes + run_bytes][7:0]));
            end
            expect_index++;
            if (run_bytes + 1 == sent_bytes(run_frame))
              frames_received++;
          end
        end
        run_bytes++;
      end else if (run_bytes > 0) begin
        if (compare_on && run_frame < frame_count && run_bytes < sent_bytes(run_frame)) begin
          if (cut_allowed) begin
            cut_length = run_bytes;
            cut_allowed = 1'b0;
            compare_on = 1'b0;
          end else begin
            fail($sformatf("offset frame of %0d bytes, expected %0d", run_bytes, sent_bytes(run_frame)));
          end
        end
        last_run_first_byte = run_first_byte;
        last_run_length = run_bytes;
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

  task automatic load_case(input string name, input bit announce = 1'b1);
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
    if (case_writes[write_count - 1][23:16] != 8'h01 || (case_writes[write_count - 1][15:0] & 16'hFFF7) != ENABLE)
      fail_now({"last write of ", name, " does not set CONTROL.enable"});
    case_checked = case_writes[write_count - 1][3];
    if (frame_count > MAX_FRAMES)
      fail_now($sformatf("case %s has %0d frames, more than %0d", name, frame_count, MAX_FRAMES));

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
    if (frame_bytes != 2 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]) + int'(case_checked))
      fail_now($sformatf("case %s: %0d bytes a frame, but LINE_ZONES is %0d and CONTROL %04h", name, frame_bytes,
                         case_registers[REG_LINE_ZONES][3:0], case_writes[write_count - 1][15:0]));
    if (announce)
      $display("case %s: %0d writes, %0d link words, %0d frames of %0d bytes", name, write_count, word_count,
               frame_count, frame_bytes);
  endtask

  // CASE STEPS

  // A rerun after link_reset, pipe_reset or a cleared enable skips the LUT, which those keep.
  // frame_check 0 or 1 replaces CONTROL[3] of the case's last write.
  task automatic apply_case_writes(input bit with_lut = 1'b1, input int frame_check = -1);
    logic [6:0] address;
    logic [15:0] data;
    for (int index = 0; index < write_count; index++) begin
      address = case_writes[index][22:16];
      data = case_writes[index][15:0];
      if (index == write_count - 1 && frame_check >= 0)
        data[3] = frame_check[0];
      if (with_lut || address < REG_LUT_ADDR || address > REG_LUT_WDATA_HI)
        reg_write(address, data);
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
    for (int frame = 0; frame < MAX_FRAMES; frame++)
      frame_checked[frame] = case_checked;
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
    if (expect_index != expected_bytes() || frames_received != frame_count)
      fail($sformatf("%0d bytes received, expected %0d", expect_index, expected_bytes()));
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
    reg_expect(REG_ID, DESIGN_ID, "first SPI frame after rst_n");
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
    reg_expect(REG_ID, DESIGN_ID, when);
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
    reg_expect(REG_ID, DESIGN_ID, "reset value");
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
    reg_expect(REG_ID, DESIGN_ID, "write to ID");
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
    reg_expect(REG_ID, DESIGN_ID, "first SPI frame after test mode");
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

  // A read acts from its 8th edge, when its address is complete, so from there on a cut LUT read
  // behaves as a whole one. Shorter reads and every cut write do nothing.
  task automatic cut_lut_read(input bit high_half, input int edges, output logic [15:0] partial);
    logic [15:0] value;
    spi_transfer({1'b0, high_half ? REG_LUT_RDATA_HI : REG_LUT_RDATA_LO, 8'h00, 16'h0000}, edges,
                 (edges % 2 == 0) ? 5.0 : 25.0, 1'b0, value);
    // Bits 15 down to 32 - edges were sampled before the edge was cut
    partial = (edges > 16) ? value & (16'hFFFF << (32 - edges)) : 16'h0000;
  endtask

  task automatic cut_write(input logic [6:0] address, input logic [15:0] data, input int edges);
    logic [15:0] ignored;
    spi_transfer({1'b1, address, 8'h00, data}, edges, 25.0, 1'b0, ignored);
  endtask

  task automatic run_cut_read();
    int lengths [0:8] = '{1, 4, 7, 8, 9, 16, 17, 24, 31};
    int write_lengths [0:2] = '{8, 16, 31};
    logic [15:0] status;
    logic [15:0] partial;
    logic [15:0] expected;
    logic [15:0] solver;
    logic [29:0] word;
    int lut_address;
    bit high_half;
    bit acts;

    // One known LUT word, with LUT_ADDR back on it
    lut_address = int'($urandom_range(0, 510));
    word = 30'($urandom);
    reg_write(REG_STATUS, STICKY);
    reg_write(REG_LUT_ADDR, 16'(lut_address));
    reg_write(REG_LUT_WDATA_LO, word[15:0]);
    reg_write(REG_LUT_WDATA_HI, {2'b00, word[29:16]});
    reg_write(REG_LUT_ADDR, 16'(lut_address));
    read_status(status);
    if (status != 16'h0001)
      fail_now($sformatf("cut reads: STATUS %04h before the first frame, expected 0001", status));

    // IDLE
    // A cut read returns the word's leading bits, and the next frame, one period later, reads
    // the other half in full
    foreach (lengths[index]) begin
      high_half = (index % 2 == 1);
      expected = high_half ? {2'b00, word[29:16]} : word[15:0];
      cut_lut_read(high_half, lengths[index], partial);
      if (lengths[index] > 16 && partial !== (expected & (16'hFFFF << (32 - lengths[index]))))
        fail($sformatf("LUT read cut after %0d edges while idle shows %04h, expected the leading bits of %04h",
                       lengths[index], partial, expected));
      reg_expect(high_half ? REG_LUT_RDATA_LO : REG_LUT_RDATA_HI, high_half ? word[15:0] : {2'b00, word[29:16]},
                 $sformatf("full LUT read after one cut after %0d edges", lengths[index]));
    end
    foreach (write_lengths[index])
      cut_write(REG_LUT_WDATA_HI, {2'b00, ~word[29:16]}, write_lengths[index]);
    read_status(status);
    if (status != 16'h0001)
      fail($sformatf("STATUS %04h after cut frames while idle, expected 0001", status));
    reg_expect(REG_LUT_ADDR, 16'(lut_address), "LUT_ADDR after cut frames while idle");
    reg_expect(REG_LUT_RDATA_LO, word[15:0], "LUT word after cut frames while idle");
    reg_expect(REG_LUT_RDATA_HI, {2'b00, word[29:16]}, "LUT word after cut frames while idle");

    // BUSY WITH ENABLE SET
    reg_read(REG_SOLVER, solver);
    reg_write(REG_CONTROL, ENABLE);
    foreach (lengths[index]) begin
      acts = (lengths[index] >= 8);
      cut_lut_read(index % 2 == 1, lengths[index], partial);
      read_status(status);
      if (status[IDLE])
        fail_now($sformatf("STATUS %04h shows idle with enable set", status));
      if (status[REFUSED] != acts)
        fail($sformatf("LUT read cut after %0d edges while busy: refused %b, expected %b (STATUS %04h)",
                       lengths[index], status[REFUSED], acts, status));
      if (partial !== 16'h0000)
        fail($sformatf("refused LUT read cut after %0d edges shows %04h, expected 0", lengths[index], partial));
      if (status[REFUSED])
        reg_write(REG_STATUS, 16'h0100);
    end
    foreach (write_lengths[index]) begin
      cut_write(REG_LUT_WDATA_HI, {2'b00, ~word[29:16]}, write_lengths[index]);
      cut_write(REG_SOLVER, 16'h0000, write_lengths[index]);
    end
    read_status(status);
    if (status[REFUSED])
      fail($sformatf("write frames cut before the 32nd edge set refused while busy (STATUS %04h)", status));
    reg_expect(REG_CONTROL, ENABLE, "CONTROL after cut frames while busy");

    // Nothing of the refused or cut accesses reached the table
    reg_write(REG_CONTROL, 16'h0000);
    wait_idle(50.0e3);
    reg_expect(REG_LUT_ADDR, 16'(lut_address), "LUT_ADDR after cut frames while busy");
    reg_expect(REG_LUT_RDATA_LO, word[15:0], "LUT word after cut frames while busy");
    reg_expect(REG_LUT_RDATA_HI, {2'b00, word[29:16]}, "LUT word after cut frames while busy");
    reg_expect(REG_SOLVER, solver, "SOLVER after cut writes while busy");

    // BUSY WITH BIST RUNNING
    reg_write(REG_COMMAND, 16'h0001);
    port_quiet = 1'b1;
    cut_lut_read(1'b0, 7, partial);
    read_status(status);
    if (!status[BIST_RUNNING] || status[REFUSED])
      fail($sformatf("LUT read cut after 7 edges during BIST: STATUS %04h, expected running and not refused", status));
    cut_lut_read(1'b1, 8, partial);
    read_status(status);
    if (!status[BIST_RUNNING] || !status[REFUSED])
      fail($sformatf("LUT read cut after 8 edges during BIST: STATUS %04h, expected running and refused", status));
    wait (bist_done);
    #(100.0);
    port_quiet = 1'b0;
    reg_write(REG_STATUS, STICKY);
    read_status(status);
    if (status != 16'h000D)
      fail($sformatf("STATUS %04h after the BIST, expected 000D", status));
  endtask

  // FRAME CHECK BYTE

  // Holds back the 32nd edge of a CONTROL write until frame `frame` has shown byte target - 2
  // on the port, then releases it so that the write acts in the middle of byte target. From the
  // 32nd edge a write takes four clk_core cycles to act, and a byte is shown for four.
  task automatic control_write_at_byte(input logic [15:0] value, input int frame, input int target);
    realtime limit;
    spi_gate = 1'b0;
    fork
      reg_write(REG_CONTROL, value, 25.0, 1'b1);
      begin
        limit = $realtime + word_count * link_period * 2.5 + 400.0e3;
        do begin
          @(posedge ofs_clk);
          #0.1;
        end while (!(ofs_strobe && run_frame == frame && run_bytes == target - 1) && $realtime < limit);
        if (!(ofs_strobe && run_frame == frame && run_bytes == target - 1))
          fail_now($sformatf("byte %0d of frame %0d never shown for the CONTROL write %04h", target - 2, frame, value));
        repeat (3)
          @(posedge clk_core);
        if (spi_edges != 31)
          fail_now("CONTROL write not waiting at its 32nd edge when the frame came");
        spi_gate = 1'b1;
      end
    join
    spi_gate = 1'b0;
  endtask

  // Sends the case with its check bytes and sets pipe_reset during byte target of frame `frame`.
  // The frame must end after that byte, as far as it came exact, with nothing after it.
  task automatic cut_at_byte(input int frame, input int target);
    logic [15:0] status;
    reg_write(REG_STATUS, STICKY);
    runs_seen = 0;
    monitor_start(1'b1);
    apply_case_writes(1'b0);
    stream_case();
    control_write_at_byte(ENABLE | PIPE_RESET | FRAME_CHECK, frame, target);
    wait (runs_seen == frame + 1);
    port_quiet = 1'b1;
    if (target + 1 < sent_bytes(frame)) begin
      if (cut_length != target + 1 || frames_received != frame)
        fail($sformatf("pipe_reset in byte %0d of frame %0d: frame of %0d bytes, expected %0d", target, frame,
                       cut_length < 0 ? sent_bytes(frame) : cut_length, target + 1));
    end else if (cut_length >= 0 || frames_received != frame + 1) begin
      fail($sformatf("pipe_reset in the check byte of frame %0d: frame of %0d bytes, expected all %0d", frame,
                     cut_length, sent_bytes(frame)));
    end
    $display("pipe_reset in byte %0d of frame %0d: %0d whole frames, then %0d bytes", target, frame,
             frames_received, cut_length < 0 ? 0 : cut_length);
    cut_allowed = 1'b0;
    compare_on = 1'b0;

    // The frame counted at its last offset byte, and CONTROL[3] stays through pipe_reset
    stop_stream();
    reg_write(REG_CONTROL, FRAME_CHECK);
    reg_expect(REG_CONTROL, FRAME_CHECK, "CONTROL after pipe_reset with frame_check");
    read_status(status);
    if (!status[BAND_SENT])
      fail($sformatf("STATUS %04h after pipe_reset in byte %0d, expected band_sent", status, target));
    reg_expect(REG_BAND_COUNT, 16'h0000, "BAND_COUNT after pipe_reset");
    wait_idle(50.0e3);
    port_quiet = 1'b0;
  endtask

  // Eight zones. Read-back and resets of CONTROL[3], then frame 0 without the check byte and
  // frame 1 with it, the bit being set while frame 0 is on the port.
  task automatic run_frame_check();
    reg_expect(REG_ID, DESIGN_ID, "ID");
    reg_expect(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
    reg_write(REG_CONTROL, 16'hFFF8);
    reg_expect(REG_CONTROL, FRAME_CHECK, "CONTROL written with FFF8");
    reg_write(REG_CONTROL, FRAME_CHECK | PIPE_RESET);
    reg_expect(REG_CONTROL, FRAME_CHECK | PIPE_RESET, "frame_check with pipe_reset");
    reg_write(REG_CONTROL, FRAME_CHECK | LINK_RESET);
    reg_expect(REG_CONTROL, FRAME_CHECK | LINK_RESET, "frame_check with link_reset");
    reg_write(REG_CONTROL, FRAME_CHECK);
    reg_expect(REG_CONTROL, FRAME_CHECK, "frame_check after the reset bits");
    chip_reset(100.0);
    reg_expect(REG_CONTROL, 16'h0000, "frame_check after rst_n");

    monitor_start(1'b0);
    frame_checked[0] = 1'b0;
    apply_case_writes(1'b1, 0);
    stream_case();
    control_write_at_byte(ENABLE | FRAME_CHECK, 0, frame_bytes / 2);
    finish_case();
    reg_expect(REG_CONTROL, ENABLE | FRAME_CHECK, "CONTROL after the case");
    reg_expect(REG_BAND_COUNT, 16'(frame_count - 1), "BAND_COUNT after the case");
  endtask

  // One zone. Frame 0 with the check byte and frame 1 without, the bit being cleared while
  // frame 0 is on the port. Then pipe_reset in the last offset byte and in the check byte, each
  // followed by whole frames, and CONTROL[3] written while BIST runs.
  task automatic run_check_cut();
    logic [15:0] status;
    int last_offset;
    last_offset = frame_bytes - 2;

    monitor_start(1'b0);
    frame_checked[1] = 1'b0;
    apply_case_writes();
    stream_case();
    control_write_at_byte(ENABLE, 0, frame_bytes / 2);
    finish_case();
    reg_expect(REG_CONTROL, ENABLE, "CONTROL after the case");

    clean_restart();
    cut_at_byte(0, last_offset);
    cut_at_byte(1, last_offset + 1);

    // BIST takes CONTROL[3] from every CONTROL write and refuses only enable
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_STATUS, STICKY);
    reg_write(REG_COMMAND, 16'h0001);
    port_quiet = 1'b1;
    reg_write(REG_CONTROL, ENABLE | FRAME_CHECK);
    read_status(status);
    if (!status[BIST_RUNNING] || !status[REFUSED])
      fail($sformatf("enable with frame_check during BIST: STATUS %04h, expected running and refused", status));
    reg_expect(REG_CONTROL, FRAME_CHECK, "enable with frame_check written during BIST");
    reg_write(REG_STATUS, STICKY);
    reg_write(REG_CONTROL, 16'h0000);
    reg_expect(REG_CONTROL, 16'h0000, "frame_check cleared during BIST");
    reg_write(REG_CONTROL, FRAME_CHECK);
    read_status(status);
    if (!status[BIST_RUNNING] || status[REFUSED])
      fail($sformatf("frame_check alone during BIST: STATUS %04h, expected running and not refused", status));
    reg_expect(REG_CONTROL, FRAME_CHECK, "frame_check written during BIST");
    wait_bist_done();
    port_quiet = 1'b0;
    read_status(status);
    if (!status[BIST_DONE] || !status[BIST_PASS])
      fail($sformatf("STATUS %04h after BIST", status));
    reg_expect(REG_CONTROL, FRAME_CHECK, "frame_check after BIST");

    // The LUT again, since BIST leaves it at zero
    reg_write(REG_STATUS, STICKY);
    start_case();
    finish_case();
  endtask

  task automatic wait_bist_done();
    realtime limit;
    limit = $realtime + 20000 * core_period;
    while (!bist_done && $realtime < limit)
      @(posedge clk_core);
    if (!bist_done)
      fail_now("bist_done not high 20,000 cycles after the BIST start");
    #(100.0);
  endtask

  // BROKEN LINES
  // Pages are built from the case's own lines, with LINE_ZONES 1 and BAND_HEIGHT 2, so lines 1
  // and 2 of a four-line page make its only band. A lone word is a scan word, which the receiver
  // holds for its reference word and never passes on as a pixel. The checks count frames and
  // flags only, so they hold with whatever LUT the run before left.

  task automatic push_line(input int source, input logic [1:0] code);
    int words;
    int first;
    words = 512 * int'(case_registers[REG_LINE_ZONES][3:0]);
    first = (source % (word_count / words)) * words;
    for (int index = 0; index < words; index++)
      link_queue.push_back({(index == 0) ? code : 2'b01, case_link[first + index][31:0]});
  endtask

  task automatic push_page(input int lines);
    for (int line = 0; line < lines; line++)
      push_line(line, (line == 0) ? 2'b11 : 2'b10);
  endtask

  task automatic push_word(input logic [1:0] code);
    link_queue.push_back({code, case_link[0][31:0]});
  endtask

  task automatic restart_lines();
    clean_restart();
    runs_seen = 0;
    reg_write(REG_CONTROL, ENABLE);
  endtask

  // Waits for the stream and for any frame that its last band could give
  task automatic settle_lines();
    wait_stream_done(link_queue.size() * link_period * 3.0 + 50.0e3);
    #(LINE_SETTLE_NS);
  endtask

  // A page of four lines, a lone word and three whole lines. The next line start cuts the
  // one-word line, so the three lines follow a resynchronization and only the band of lines 1
  // and 2 is sent.
  task automatic cut_by_start(input logic [1:0] code);
    logic [15:0] status;
    restart_lines();
    push_page(4);
    push_word(code);
    for (int line = 4; line < 7; line++)
      push_line(line, 2'b10);
    settle_lines();
    read_status(status);
    $display("one-word line with code %b cut by a line start: %0d frames, STATUS %04h", code, runs_seen, status);
    if (runs_seen != 1 || last_run_first_byte != 8'h00)
      fail($sformatf("%0d frames around a one-word line with code %b, expected only band 0 of lines 1 and 2",
                     runs_seen, code));
    else if (last_run_length != 2 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]))
      fail($sformatf("frame of %0d bytes before a one-word line", last_run_length));
    if (!status[FRAME_ERROR])
      fail($sformatf("one-word line with code %b cut by a line start did not set frame_error (STATUS %04h)", code,
                     status));
  endtask

  // A page of three lines and a lone word with code 10, then link_reset or a cleared enable
  // while the word is held, then four whole lines
  task automatic cut_by_control(input logic [15:0] control_cut);
    logic [15:0] status;
    string what;
    what = control_cut[1] ? "link_reset" : "clearing enable";
    restart_lines();
    push_page(3);
    push_word(2'b10);
    wait_stream_done(50.0e3);
    repeat (300)
      @(posedge clk_core);
    reg_write(REG_CONTROL, control_cut);
    reg_write(REG_CONTROL, ENABLE);
    for (int line = 3; line < 7; line++)
      push_line(line, 2'b10);
    settle_lines();
    read_status(status);
    $display("one-word line cut by %s: %0d frames, STATUS %04h", what, runs_seen, status);
    if (!status[FRAME_ERROR])
      fail($sformatf("one-word line cut by %s did not set frame_error (STATUS %04h)", what, status));
  endtask

  // A data word after the last pixel of a line. STATUS is sampled within the first 100 core
  // cycles of the read, so the flag is checked within 300 cycles of the word.
  task automatic word_beyond_line();
    logic [15:0] status;
    restart_lines();
    push_page(3);
    push_word(2'b01);
    wait (link_queue.size() == 0);
    repeat (150)
      @(posedge clk_core);
    read_status(status);
    $display("data word after a whole line: STATUS %04h", status);
    if (!status[FRAME_ERROR])
      fail($sformatf("data word beyond the line did not set frame_error (STATUS %04h)", status));
  endtask

  // A data word after the last pixel of a line, and then only idle words. The line is reported
  // once (interface, Pixel link): after the host has cleared frame_error with IRQ_MASK set to it,
  // the bit and irq stay low while the receiver holds the word, and when the word's reference
  // word arrives later and the whole pixel is dropped as beyond the line.
  task automatic word_beyond_cleared();
    logic [15:0] status;
    logic [15:0] frame_bit;
    frame_bit = 16'h0001 << FRAME_ERROR;
    restart_lines();
    reg_write(REG_IRQ_MASK, frame_bit);
    push_page(3);
    push_word(2'b01);
    wait (link_queue.size() == 0);
    repeat (300)
      @(posedge clk_core);
    read_status(status);
    $display("word held beyond a whole line: STATUS %04h, irq %b", status, irq);
    if ((status & STICKY) !== frame_bit || irq !== 1'b1)
      fail($sformatf("word held beyond the line: STATUS %04h and irq %b, expected only frame_error and irq high",
                     status, irq));
    reg_write(REG_STATUS, frame_bit);
    repeat (100)
      @(posedge clk_core);
    if (irq !== 1'b0)
      fail("irq high 100 cycles after frame_error was cleared, with the word beyond the line still held");
    read_status(status);
    $display("after the clear, word still held: STATUS %04h, irq %b", status, irq);
    if ((status & STICKY) !== 16'h0000)
      fail($sformatf("frame_error set again after its clear while the word beyond the line is held (STATUS %04h)",
                     status));
    push_word(2'b01);
    wait (link_queue.size() == 0);
    repeat (300)
      @(posedge clk_core);
    read_status(status);
    $display("reference word of the held word, pixel dropped: STATUS %04h, irq %b", status, irq);
    if ((status & STICKY) !== 16'h0000 || irq !== 1'b0)
      fail($sformatf("the too-long line set frame_error a second time when its held word became a pixel (STATUS %04h, irq %b)",
                     status, irq));
    reg_write(REG_IRQ_MASK, 16'h0000);
  endtask

  // A too-long line whose only word beyond its end is a scan word, then, after the host has
  // cleared frame_error with IRQ_MASK set to it, a whole line that starts with code 10, or with
  // code 11 as a page start. The too-long line is reported once (interface, Pixel link) and a
  // line start after a whole line is not a broken line: frame_error stays clear and irq low,
  // and the only sticky bit that the whole line may set is band_sent, for the band it completes.
  task automatic word_beyond_then_start(input logic [1:0] code);
    logic [15:0] status;
    logic [15:0] frame_bit;
    frame_bit = 16'h0001 << FRAME_ERROR;
    restart_lines();
    reg_write(REG_IRQ_MASK, frame_bit);
    push_page(3);
    push_line(3, 2'b10);
    push_word(2'b01);
    wait (link_queue.size() == 0);
    repeat (300)
      @(posedge clk_core);
    read_status(status);
    $display("word held beyond a whole fourth line: STATUS %04h, irq %b", status, irq);
    if (!status[FRAME_ERROR] || irq !== 1'b1)
      fail($sformatf("word beyond the fourth line: STATUS %04h and irq %b, expected frame_error and irq high",
                     status, irq));
    reg_write(REG_STATUS, STICKY);
    repeat (100)
      @(posedge clk_core);
    if (irq !== 1'b0)
      fail("irq high 100 cycles after STATUS was cleared, with the word beyond the line still held");
    push_line(4, code);
    wait (link_queue.size() == 0);
    repeat (300)
      @(posedge clk_core);
    read_status(status);
    $display("whole line with code %b after the held word: STATUS %04h, irq %b", code, status, irq);
    if (status[FRAME_ERROR] || irq !== 1'b0)
      fail($sformatf("the whole line with code %b after a word beyond the line set frame_error again (STATUS %04h, irq %b)",
                     code, status, irq));
    else if ((status & STICKY & ~(16'h0001 << BAND_SENT)) !== 16'h0000)
      fail($sformatf("the whole line with code %b after a word beyond the line: STATUS %04h, expected at most band_sent",
                     code, status));
    reg_write(REG_IRQ_MASK, 16'h0000);
  endtask

  // A line cut short by a line start whose reference word comes late: a line of 50 pixels and
  // one more scan word, or a line of its start word alone, then a start word, idle words, and
  // the rest of that line. The broken line sets frame_error once (interface, Pixel link): the
  // host reads STATUS while the start word is held and clears frame_error if it is set, and the
  // bit is then seen set exactly once, before the clear or after the start's pixel.
  task automatic cut_line_cleared(input bit lone_start);
    logic [15:0] status;
    int first;
    int reports;
    string what;
    what = lone_start ? "one-word line" : "line of 50 pixels";
    restart_lines();
    push_page(3);
    first = (3 % (word_count / 512)) * 512;
    for (int index = 0; index < (lone_start ? 1 : 101); index++)
      link_queue.push_back({(index == 0) ? 2'b10 : 2'b01, case_link[first + index][31:0]});
    first = (4 % (word_count / 512)) * 512;
    link_queue.push_back({2'b10, case_link[first][31:0]});
    wait (link_queue.size() == 0);
    repeat (300)
      @(posedge clk_core);
    read_status(status);
    reports = int'(status[FRAME_ERROR]);
    $display("%s cut by a start word that waits for its reference word: STATUS %04h", what, status);
    reg_write(REG_STATUS, 16'h0001 << FRAME_ERROR);
    for (int index = 1; index < 512; index++)
      link_queue.push_back({2'b01, case_link[first + index][31:0]});
    wait (link_queue.size() == 0);
    repeat (300)
      @(posedge clk_core);
    read_status(status);
    reports += int'(status[FRAME_ERROR]);
    $display("after the start's reference word and the rest of its line: STATUS %04h, %0d reports", status,
             reports);
    if (reports != 1)
      fail($sformatf("%s cut by a line start set frame_error %0d times, expected once", what, reports));
  endtask

  task automatic run_broken_lines();
    clean_restart();
    apply_case_writes(1'b0, 0);
    cut_by_start(2'b11);
    cut_by_start(2'b10);
    cut_by_control(ENABLE | LINK_RESET);
    cut_by_control(16'h0000);
    word_beyond_line();
    word_beyond_cleared();
    word_beyond_then_start(2'b10);
    word_beyond_then_start(2'b11);
    cut_line_cleared(1'b0);
    cut_line_cleared(1'b1);
  endtask

  // LAST OFFSET BYTE
  // pipe_reset is swept over the core edges around the one that loads the last offset byte into
  // the port register. The frame counts as sent at that byte, so band_sent must be set exactly
  // when the port showed it. The 32nd edge of the write is released a number of core cycles
  // after the port showed byte 11 (13 * LINE_ZONES - 2), and the reset acts about four later.

  task automatic reset_at_last_offset(input bit check, input int delay, output int length);
    logic [15:0] status;
    logic [15:0] check_bit;
    int last_offset;
    realtime limit;
    check_bit = check ? FRAME_CHECK : 16'h0000;
    last_offset = 1 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]);
    runs_seen = 0;
    push_page(4);
    spi_gate = 1'b0;
    fork
      reg_write(REG_CONTROL, ENABLE | PIPE_RESET | check_bit, 25.0, 1'b1);
      begin
        limit = $realtime + 200.0e3;
        do begin
          @(posedge ofs_clk);
          #0.1;
        end while (!(ofs_strobe && run_bytes == last_offset - 2) && $realtime < limit);
        if (!(ofs_strobe && run_bytes == last_offset - 2))
          fail_now($sformatf("byte %0d of a frame never shown for the pipe_reset sweep", last_offset - 3));
        repeat (delay)
          @(posedge clk_core);
        #(core_period / 4.0);
        if (spi_edges != 31)
          fail_now("CONTROL write not waiting at its 32nd edge when the frame came");
        spi_gate = 1'b1;
      end
    join
    spi_gate = 1'b0;
    wait (runs_seen == 1);
    length = last_run_length;
    reg_write(REG_CONTROL, ENABLE | check_bit);
    read_status(status);
    if (status[BAND_SENT] != (length > last_offset))
      fail($sformatf("pipe_reset %0d cycles after byte %0d with frame_check %b: frame of %0d bytes, band_sent %b",
                     delay, last_offset - 3, check, length, status[BAND_SENT]));
    if (last_run_first_byte != 8'h00)
      fail($sformatf("band number %0d after pipe_reset, expected 0", last_run_first_byte));
    reg_expect(REG_BAND_COUNT, 16'h0000, "BAND_COUNT after pipe_reset near the last offset byte");
    reg_write(REG_STATUS, STICKY);
  endtask

  // Eight delays with the check byte, where a 15-byte frame shows that the reset came while
  // the last offset byte was in the port register, then the first four without it
  task automatic run_last_offset();
    int length;
    int landed;
    string lengths;
    clean_restart();
    for (int check = 1; check >= 0; check--) begin
      apply_case_writes(1'b0, check);
      landed = 0;
      lengths = "";
      for (int delay = LAST_OFFSET_DELAY; delay < LAST_OFFSET_DELAY + 4 + 4 * check; delay++) begin
        reset_at_last_offset(check[0], delay, length);
        lengths = {lengths, $sformatf(" %0d", length)};
        if (check == 1 && length == 2 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]))
          landed++;
      end
      if (check == 1) begin
        $display("pipe_reset sweep with frame_check 1: frames of%s bytes, %0d cut after the last offset byte",
                 lengths, landed);
        if (landed == 0)
          fail("pipe_reset sweep never cut a frame after its last offset byte");
      end else begin
        $display("pipe_reset sweep with frame_check 0: frames of%s bytes", lengths);
      end
      clean_restart();
    end
  endtask

  // MACRO FAULT
  // The bench's macro models hold one read-data bit stuck in a single macro through a BIST, first
  // in u_scan1 (512x64) and then in u_ref_b2 (512x32). Each BIST must fail on that macro alone,
  // and a last one without a fault must pass, so every start clears the flags.

  task automatic bist_with_fault(input int macro, input int stuck_bit, input bit stuck_value);
    logic [15:0] status;
    logic [11:0] expected;
    string what;
    expected = (macro < 0) ? 12'h000 : 12'(1 << macro);
    what = (macro < 0) ? "BIST without a fault" : $sformatf("BIST with a stuck bit in macro %0d", macro);
    reg_write(REG_STATUS, STICKY);
    bench_faults::stuck_macro = macro;
    bench_faults::stuck_bit = stuck_bit;
    bench_faults::stuck_value = stuck_value;
    reg_write(REG_COMMAND, 16'h0001);
    #(500.0);
    if (bist_done)
      fail("bist_done still high 500 ns after a BIST start");
    wait_bist_done();
    bench_faults::stuck_macro = -1;
    $display("%s: bist_fail %03h", what, bist_fail);
    if (bist_fail != expected)
      fail($sformatf("%s: bist_fail %03h, expected %03h", what, bist_fail, expected));
    read_status(status);
    if (status[BIST_RUNNING] || !status[BIST_DONE] || status[BIST_PASS] != (macro < 0))
      fail($sformatf("%s: STATUS %04h", what, status));
    reg_expect(REG_BIST_FAIL, 16'(expected), what);
  endtask

  task automatic run_bist_fault();
    stop_stream();
    compare_on = 1'b0;
    reg_write(REG_CONTROL, 16'h0000);
    wait_idle(300.0e3);
    port_quiet = 1'b1;
    bist_with_fault(8, 45, 1'b0);
    bist_with_fault(6, 20, 1'b1);
    bist_with_fault(-1, 0, 1'b0);
    port_quiet = 1'b0;
  endtask

  // MAIN

  function automatic string run_case(input string name);
    case (name)
      "workload":       return "workload";
      "short", "pause": return "short";
      "edges":          return "solid_edges";
      "singular":       return "singular";
      "limits":         return "offset_limits";
      "pages":          return "pages";
      "mbist", "reset_alone", "reset_together", "spi", "offset_port", "lut_refused", "cut_read",
      "bist_fault":     return "small";
      "frame_check":    return "frame_check_8zones";
      "check_cut", "broken_lines", "last_offset":
                        return "frame_check_1zone";
      default:          return "";
    endcase
  endfunction

  // About three times the time of the case streams and setups that a run makes
  function automatic real run_time(input string name, input real case_ns);
    case (name)
      "reset_alone", "singular": return 15.0 * case_ns;
      "check_cut":               return 10.0 * case_ns;
      "reset_together":          return 3.0 * SWEEP_POSITIONS * case_ns;
      "cut_read", "bist_fault":  return 0.2e6;
      "broken_lines":            return 2.5e6;
      "last_offset":             return 2.0e6;
      default:                   return 6.0 * case_ns;
    endcase
  endfunction

  initial begin
    real period_argument;
    logic [15:0] status;
    string run_names [$];
    int name_start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    period_argument = 8.333;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    link_lag = int'($urandom_range(0, 3));

    // A comma list runs its tests one after another. A test on another case than the one before
    // starts from a chip reset.
    name_start = 0;
    for (int position = 0; position <= test_name.len(); position++)
      if (position == test_name.len() || test_name[position] == ",") begin
        run_names.push_back(test_name.substr(name_start, position - 1));
        name_start = position + 1;
      end
    watchdog_ns = 0.5e6;
    foreach (run_names[index]) begin
      if (run_case(run_names[index]) == "")
        fail_now({"unknown run '", run_names[index], "'"});
      load_case(run_case(run_names[index]), 1'b0);
      watchdog_ns += run_time(run_names[index], word_count * link_period + write_count * 1.8e3);
    end
    case_name = run_case(run_names[0]);
    load_case(case_name);

    // The pause run models a slower core crystal and an FPGA that stops as late as it may
    if (run_names[0] == "pause") begin
      core_period = core_period * 1.5;
      link_lag = 3;
    end
    $display("run %s: clk_core %0.3f ns, FPGA pause lag %0d", test_name, core_period, link_lag);
    setup_done = 1'b1;

    // Power-on reset with every clock running
    #(1.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(100.0);

    foreach (run_names[index]) begin
      if (run_case(run_names[index]) != case_name) begin
        stop_stream();
        compare_on = 1'b0;
        port_quiet = 1'b0;
        #(200.0);
        chip_reset(200.0);
        case_name = run_case(run_names[index]);
        load_case(case_name);
      end
      case (run_names[index])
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
        "limits":         run_plain(1'b1);
        "pages":          run_plain(1'b0);
        "cut_read":       run_cut_read();
        "frame_check":    run_frame_check();
        "check_cut":      run_check_cut();
        "bist_fault":     run_bist_fault();
        "broken_lines":   run_broken_lines();
        "last_offset":    run_last_offset();
        default:          fail_now("no run");
      endcase
    end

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
