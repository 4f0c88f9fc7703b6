diff --git a/design.json b/design.json
index 04d3465..b24eb3d 100644
--- a/design.json
+++ b/design.json
@@ -54,7 +54,8 @@
   "bench": {
     "top": "ruffe_c2c_tb",
     "files": [
-      "tb/ruffe_c2c_tb.sv"
+      "tb/ruffe_c2c_tb.sv",
+      "tb/sram_models.sv"
     ],
     "inc": [],
     "data": [
@@ -63,13 +64,13 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=mbist",
+      "+test=mbist,bist_fault",
       "+test=reset_alone",
       "+test=reset_together",
       "+test=spi,cut_read",
       "+test=pause",
-      "+test=short",
-      "+test=edges",
+      "+test=short,check_cut",
+      "+test=edges,frame_check",
       "+test=offset_port",
       "+test=lut_refused",
       "+test=singular",
diff --git a/model/c2c_model.py b/model/c2c_model.py
index 5470116..bca5f10 100644
--- a/model/c2c_model.py
+++ b/model/c2c_model.py
@@ -14,7 +14,9 @@ the offset port must send and keeps every solved band for debugging::
 
 Timing is not modelled, so FIFO overflow, the bank interlock and the moment
 at which a frame leaves the port are outside it. Every band that the link
-stream completes is solved and sent.
+stream completes is solved and sent. A frame carries the check byte when
+CONTROL[3] is set as its band closes. Where a CONTROL write falls against the
+frames on the port is timing, which the testbench judges.
 """
 
 import math
@@ -111,7 +113,7 @@ LUT_WDATA_LO = 0x19
 LUT_WDATA_HI = 0x1A
 LUT_RDATA_LO = 0x1B
 LUT_RDATA_HI = 0x1C
-DESIGN_ID = 0xC2C1
+DESIGN_ID = 0xC2C2
 
 INK_REGISTERS = (INK_RA, INK_RB, INK_GA, INK_GB, INK_BA, INK_BB)
 CONFIG_REGISTERS = (LINE_ZONES, BAND_HEIGHT, SOLVER) + INK_REGISTERS
@@ -142,6 +144,7 @@ STATUS_BITS = {
 CONTROL_ENABLE = 0x1
 CONTROL_LINK_RESET = 0x2
 CONTROL_PIPE_RESET = 0x4
+CONTROL_FRAME_CHECK = 0x8
 
 # Link codes
 LINK_IDLE = 0
@@ -199,8 +202,8 @@ def lut_word(density_r, density_g, density_b):
     return (density_r << 20) | (density_g << 10) | density_b
 
 
-def config_writes(config, lut):
-    """Register writes that load config and the given LUT words, then enable.
+def config_writes(config, lut, control=CONTROL_ENABLE):
+    """Register writes that load config and the given LUT words, then CONTROL.
 
     lut maps LUT index to 30-bit word. Each run of consecutive indices costs
     one LUT_ADDR write and a LO and HI write per word.
@@ -215,7 +218,7 @@ def config_writes(config, lut):
         writes.append((LUT_WDATA_LO, word & 0xFFFF))
         writes.append((LUT_WDATA_HI, word >> 16))
         previous = index
-    writes.append((CONTROL, CONTROL_ENABLE))
+    writes.append((CONTROL, control))
     return writes
 
 
@@ -399,7 +402,7 @@ class Smoother:
         return self.state[zone][k] >> 8
 
 
-def frame_bytes(band_number, zones, valid, offsets):
+def frame_bytes(band_number, zones, valid, offsets, check=False):
     data = [band_number & 0xFF, zones & 0x0F]
     for zone in range(zones):
         data.append(sum(1 << k for k in range(6) if valid[zone][k]))
@@ -408,9 +411,18 @@ def frame_bytes(band_number, zones, valid, offsets):
             data.append(value >> 8)
             data.append(value & 0xFF)
     assert len(data) == 2 + 13 * zones
+    if check:
+        data.append(check_byte(data))
     return data
 
 
+def check_byte(data):
+    value = 0
+    for byte in data:
+        value ^= byte
+    return value
+
+
 # CHIP
 
 @dataclass
@@ -451,6 +463,10 @@ class Chip:
     def enable(self):
         return bool(self.control & CONTROL_ENABLE)
 
+    @property
+    def frame_check(self):
+        return bool(self.control & CONTROL_FRAME_CHECK)
+
     def write(self, address, data):
         assert 0 <= address < 128 and 0 <= data < 65536
         configurable = address in CONFIG_REGISTERS or address == LUT_WDATA_HI
@@ -459,7 +475,7 @@ class Chip:
             self.status.add("refused")
             return
         if address == CONTROL:
-            self._write_control(data & 0x7)
+            self._write_control(data & 0xF)
         elif address == LINE_ZONES:
             if not 1 <= data & 0xF <= 8:
                 raise ValueError("LINE_ZONES outside 1 to 8")
@@ -653,7 +669,8 @@ class Chip:
             results.append(result)
             sent_offsets.append(offsets)
             sent_valid.append(result.valid)
-        frame = frame_bytes(self.band_number, config.line_zones, sent_valid, sent_offsets)
+        frame = frame_bytes(self.band_number, config.line_zones, sent_valid, sent_offsets,
+                            check=self.frame_check)
         self.bands.append(Band(number=self.band_number, lines=list(self.band_lines), sums=sums,
                                results=results, sent_offsets=sent_offsets,
                                sent_valid=sent_valid, frame=frame))
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5ff85f5..5f08b9f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -261,6 +261,7 @@ class Case:
     first_code: int = model.LINK_PAGE
     shifts: list = None
     note: str = ""
+    control: int = model.CONTROL_ENABLE
 
     def words(self):
         words = list(self.leading_words)
@@ -273,7 +274,7 @@ class Case:
         return words
 
     def writes(self):
-        return model.config_writes(self.config, self.lut)
+        return model.config_writes(self.config, self.lut, self.control)
 
 
 def shift_table(rng, zones, low, high):
@@ -479,6 +480,29 @@ def build_conditioning():
                 note="yellow pair in zone 0 and magenta pair in zone 2 nearly collinear, "
                      "cyan pivot 2^28 in zone 1, one product tie, PIVOT_SHIFT 24")
 
+
+def build_frame_check_1zone():
+    rng = np.random.default_rng(20418)
+    config = model.Config(line_zones=1, band_height=2, smooth_shift=1)
+    layers = high_detail_form(rng, config.width, -4.0, 10.0)
+    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)
+    page = render_page(rng, layers, config, 0, 6, shifts)
+    return Case("frame_check_1zone", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
+                control=model.CONTROL_ENABLE | model.CONTROL_FRAME_CHECK,
+                note="one zone, two-line bands, frames with the check byte")
+
+
+def build_frame_check_8zones():
+    rng = np.random.default_rng(20419)
+    config = model.Config(line_zones=8, band_height=2)
+    layers = high_detail_form(rng, config.width, -4.0, 10.0)
+    shifts = shift_table(rng, config.line_zones, 0.2, 1.2)
+    page = render_page(rng, layers, config, 0, 6, shifts)
+    return Case("frame_check_8zones", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
+                control=model.CONTROL_ENABLE | model.CONTROL_FRAME_CHECK,
+                note="eight zones, two-line bands, frames with the check byte")
+
+
 BUILDERS = {
     "workload": build_workload,
     "short": build_short,
@@ -487,6 +511,8 @@ BUILDERS = {
     "pages": build_pages,
     "small": build_small,
     "conditioning": build_conditioning,
+    "frame_check_1zone": build_frame_check_1zone,
+    "frame_check_8zones": build_frame_check_8zones,
 }
 
 
@@ -553,13 +579,13 @@ def print_summary(case, chip, writes, words):
     valid = sum(sum(band.sent_valid[z][k] for z in range(config.line_zones) for k in range(6))
                 for band in chip.bands)
     total = len(chip.bands) * config.line_zones * 6
-    print(f"{case.name:12s} zones {config.line_zones}  band_height {config.band_height}  "
+    print(f"{case.name:18s} zones {config.line_zones}  band_height {config.band_height}  "
           f"writes {len(writes)}  words {len(words)}  bands {len(chip.bands)}  "
           f"frames {len(chip.frames)}  valid {valid}/{total}")
     if chip.bands:
         last = chip.bands[-1]
         for zone in range(min(config.line_zones, 3)):
-            print(f"{'':12s} band {last.number} zone {zone} sent "
+            print(f"{'':18s} band {last.number} zone {zone} sent "
                   + " ".join(f"{v / 256:+.2f}" for v in last.sent_offsets[zone]))
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 9b5cd99..983cf21 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -364,6 +364,68 @@ def test_frame_layout():
                     0x7F, 0xFF, 0x00, 0x00]
 
 
+# FRAME CHECK BYTE
+
+def test_check_byte_layout():
+    valid = [[True] * 6, [False, True] * 3]
+    offsets = [[1, -1, 256, -32768, 32767, 0], [5, 6, 7, 8, 9, 10]]
+    plain = model.frame_bytes(7, 2, valid, offsets)
+    checked = model.frame_bytes(7, 2, valid, offsets, check=True)
+    assert len(plain) == 28 and len(checked) == 29
+    assert checked[:-1] == plain
+    value = 0
+    for byte in checked:
+        value ^= byte
+    assert value == 0
+    assert model.frame_bytes(0, 1, [[False] * 6], [[0] * 6], check=True)[-1] == 0x01
+
+
+def test_frame_check_register():
+    chip = model.Chip()
+    assert chip.read(model.ID) == 0xC2C2 and chip.read(model.CONTROL) == 0
+    chip.write(model.CONTROL, 0xFFF8)
+    assert chip.read(model.CONTROL) == 0x0008 and chip.frame_check
+    chip.write(model.CONTROL, 0x000C)
+    chip.write(model.CONTROL, 0x000A)
+    chip.write(model.COMMAND, 1)
+    assert chip.read(model.CONTROL) == 0x000A and chip.frame_check
+    chip.write(model.CONTROL, 0x0001)
+    assert chip.read(model.CONTROL) == 0x0001 and not chip.frame_check
+    assert model.Chip().read(model.CONTROL) == 0
+
+
+def test_frame_check_cases():
+    for builder, zones in ((gen_cases.build_frame_check_1zone, 1), (gen_cases.build_frame_check_8zones, 8)):
+        case = builder()
+        writes, words = case.writes(), case.words()
+        assert writes[-1] == (model.CONTROL, model.CONTROL_ENABLE | model.CONTROL_FRAME_CHECK)
+        checked = model.run(writes, words).frames
+        plain = model.run(writes[:-1] + [(model.CONTROL, model.CONTROL_ENABLE)], words).frames
+        assert len(checked) == 2 and all(len(frame) == 3 + 13 * zones for frame in checked)
+        assert [frame[:-1] for frame in checked] == plain
+        assert all(len(frame) == 2 + 13 * zones for frame in plain)
+
+        # The bit changes from the next band that closes
+        chip = model.Chip()
+        for address, data in writes:
+            chip.write(address, data)
+        for code, word in words:
+            chip.link(code, word)
+            if len(chip.frames) == 1 and chip.frame_check:
+                chip.write(model.CONTROL, model.CONTROL_ENABLE)
+        assert chip.frames == [checked[0], plain[1]]
+
+
+def test_planted_check_byte_errors_are_caught():
+    """A check byte that leaves out the band number or the zone count differs in the cases."""
+    for builder in (gen_cases.build_frame_check_1zone, gen_cases.build_frame_check_8zones):
+        case = builder()
+        frames = model.run(case.writes(), case.words()).frames
+        for first in (1, 2):
+            planted = [model.check_byte(frame[first:-1]) for frame in frames]
+            assert planted != [frame[-1] for frame in frames], first
+
+
 # LINK AND BAND RULES
 
 def random_line(rng, width):
@@ -428,7 +490,7 @@ def test_writes_configure_the_model():
     assert (chip.lut >= 0).sum() == 3
     chip.write(model.BAND_HEIGHT, 9)
     assert chip.config.band_height == 5 and "refused" in chip.status
-    assert chip.read(model.SOLVER) == 0x1106 and chip.read(model.ID) == 0xC2C1
+    assert chip.read(model.SOLVER) == 0x1106 and chip.read(model.ID) == 0xC2C2
     assert chip.read(model.STATUS) == 0x0100 and not chip.irq
     chip.write(model.IRQ_MASK, 0x0100)
     assert chip.irq
@@ -533,7 +595,7 @@ def test_case_files_agree_with_model():
         words = [int(v, 16) for v in (path / "link.hex").read_text().split()]
         frames = [int(v, 16) for v in (path / "frames.hex").read_text().split()]
         assert counts[:3] == [len(writes), len(words), len(frames)]
-        assert writes[-1] == 0x010001
+        assert writes[-1] >> 16 == model.CONTROL and writes[-1] & model.CONTROL_ENABLE
         chip = model.run([(w >> 16, w & 0xFFFF) for w in writes], [(w >> 32, w & 0xFFFFFFFF)
                                                                      for w in words])
         assert [b for frame in chip.frames for b in frame] == frames
diff --git a/tb/ruffe_c2c_tb.sv b/tb/ruffe_c2c_tb.sv
index edc0898..59143da 100644
--- a/tb/ruffe_c2c_tb.sv
+++ b/tb/ruffe_c2c_tb.sv
@@ -1,11 +1,19 @@
 `timescale 1ns/1ps
 
+// A stuck read-data bit of one SRAM macro, which the bench's macro models apply
+package bench_faults;
+  int stuck_macro = -1;                // bist_fail bit of the faulty macro, -1 for none
+  int stuck_bit = 0;
+  bit stuck_value = 1'b0;
+endpackage
+
 module ruffe_c2c_tb;
 
   // SIZES
   localparam int MAX_WRITES = 4096;
   localparam int MAX_WORDS = 65536;
   localparam int MAX_BYTES = 65536;
+  localparam int MAX_FRAMES = 256;
   localparam int SWEEP_POSITIONS = 8;
   localparam int MAX_REPORTED = 12;
 
@@ -30,7 +38,9 @@ module ruffe_c2c_tb;
   localparam logic [15:0] ENABLE = 16'h0001;
   localparam logic [15:0] LINK_RESET = 16'h0002;
   localparam logic [15:0] PIPE_RESET = 16'h0004;
+  localparam logic [15:0] FRAME_CHECK = 16'h0008;
   localparam logic [15:0] STICKY = 16'hFFF0;
+  localparam logic [15:0] DESIGN_ID = 16'hC2C2;
 
   // STATUS BITS
   localparam int IDLE = 0;
@@ -115,6 +125,7 @@ module ruffe_c2c_tb;
   int          byte_count = 0;
   int          frame_count = 0;
   int          frame_bytes = 0;
+  bit          case_checked = 1'b0;   // the case's frames end with the check byte
   int          first_lut_index = -1;
 
   // FAILURE REPORTING
@@ -272,13 +283,16 @@ module ruffe_c2c_tb;
 
   // OFFSET PORT MONITOR
   // Frames are the runs of ofs_strobe. While compare_on is set, every byte is checked in order
-  // against the case's frames and every run must hold whole frames.
+  // against the case's frames and every run must hold exactly one frame. A case frame that ends
+  // with the check byte is expected without it where frame_checked is cleared.
 
   bit          compare_on = 1'b0;
   bit          cut_allowed = 1'b0;
   bit          port_quiet = 1'b0;
+  bit          frame_checked [0:MAX_FRAMES-1];
   int          expect_index = 0;
   int          frames_received = 0;
+  int          run_frame = 0;
   int          run_bytes = 0;
   int          cut_length = -1;
   int          runs_seen = 0;
@@ -294,6 +308,18 @@ module ruffe_c2c_tb;
   always @(negedge rst_n)
     port_reset_acted = 1'b1;
 
+  function automatic int sent_bytes(input int frame);
+    return frame_bytes - int'(case_checked && !frame_checked[frame]);
+  endfunction
+
+  function automatic int expected_bytes();
+    int total;
+    total = 0;
+    for (int frame = 0; frame < frame_count; frame++)
+      total += sent_bytes(frame);
+    return total;
+  endfunction
+
   always @(posedge ofs_clk) begin
     if (port_reset_acted) begin
       if (port_quiet && (ofs_strobe || ofs_byte != 8'h00))
@@ -304,29 +330,35 @@ module ruffe_c2c_tb;
         if (run_bytes == 0) begin
           run_first_byte = ofs_byte;
           run_start_time = $realtime;
+          run_frame = frames_received;
         end
         if (compare_on) begin
-          if (expect_index >= byte_count) begin
+          if (run_frame >= frame_count) begin
             fail($sformatf("offset byte %02h beyond the %0d expected frames", ofs_byte, frame_count));
-          end else if (ofs_byte != case_frames[expect_index][7:0]) begin
-            mismatches++;
-            if (mismatches <= 8)
-              fail($sformatf("frame %0d byte %0d is %02h, expected %02h", expect_index / frame_bytes,
-                             expect_index % frame_bytes, ofs_byte, case_frames[expect_index][7:0]));
+          end else if (run_bytes >= sent_bytes(run_frame)) begin
+            fail($sformatf("offset byte %02h after the %0d bytes of frame %0d", ofs_byte, sent_bytes(run_frame),
+                           run_frame));
+          end else begin
+            if (ofs_byte != case_frames[run_frame * frame_bytes + run_bytes][7:0]) begin
+              mismatches++;
+              if (mismatches <= 8)
+                fail($sformatf("frame %0d byte %0d is %02h, expected %02h", run_frame, run_bytes, ofs_byte,
+                               case_frames[run_frame * frame_bytes + run_bytes][7:0]));
+            end
+            expect_index++;
+            if (run_bytes + 1 == sent_bytes(run_frame))
+              frames_received++;
           end
-          expect_index++;
-          if (frame_bytes > 0 && expect_index % frame_bytes == 0)
-            frames_received++;
         end
         run_bytes++;
       end else if (run_bytes > 0) begin
-        if (compare_on && frame_bytes > 0 && run_bytes % frame_bytes != 0) begin
+        if (compare_on && run_frame < frame_count && run_bytes < sent_bytes(run_frame)) begin
           if (cut_allowed) begin
             cut_length = run_bytes;
             cut_allowed = 1'b0;
             compare_on = 1'b0;
           end else begin
-            fail($sformatf("offset frame of %0d bytes, expected %0d", run_bytes, frame_bytes));
+            fail($sformatf("offset frame of %0d bytes, expected %0d", run_bytes, sent_bytes(run_frame)));
           end
         end
         last_run_first_byte = run_first_byte;
@@ -486,7 +518,7 @@ module ruffe_c2c_tb;
 
   // CASE LOADING
 
-  task automatic load_case(input string name);
+  task automatic load_case(input string name, input bit announce = 1'b1);
     string folder;
     logic [6:0] address;
     logic [15:0] data;
@@ -523,8 +555,11 @@ module ruffe_c2c_tb;
       fail_now({"cannot read ", folder, "link.hex"});
     if (case_frames[byte_count - 1][8])
       fail_now({"cannot read ", folder, "frames.hex"});
-    if (case_writes[write_count - 1] != 24'h010001)
+    if (case_writes[write_count - 1][23:16] != 8'h01 || (case_writes[write_count - 1][15:0] & 16'hFFF7) != ENABLE)
       fail_now({"last write of ", name, " does not set CONTROL.enable"});
+    case_checked = case_writes[write_count - 1][3];
+    if (frame_count > MAX_FRAMES)
+      fail_now($sformatf("case %s has %0d frames, more than %0d", name, frame_count, MAX_FRAMES));
 
     // Register and LUT contents after the case's writes
     for (int index = 0; index < 128; index++)
@@ -561,22 +596,28 @@ module ruffe_c2c_tb;
         lut_address = (lut_address + 1) % 512;
       end
     end
-    if (frame_bytes != 2 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]))
-      fail_now($sformatf("case %s: %0d bytes a frame, but LINE_ZONES is %0d", name, frame_bytes,
-                         case_registers[REG_LINE_ZONES][3:0]));
-    $display("case %s: %0d writes, %0d link words, %0d frames of %0d bytes", name, write_count, word_count,
-             frame_count, frame_bytes);
+    if (frame_bytes != 2 + 13 * int'(case_registers[REG_LINE_ZONES][3:0]) + int'(case_checked))
+      fail_now($sformatf("case %s: %0d bytes a frame, but LINE_ZONES is %0d and CONTROL %04h", name, frame_bytes,
+                         case_registers[REG_LINE_ZONES][3:0], case_writes[write_count - 1][15:0]));
+    if (announce)
+      $display("case %s: %0d writes, %0d link words, %0d frames of %0d bytes", name, write_count, word_count,
+               frame_count, frame_bytes);
   endtask
 
   // CASE STEPS
 
-  // A rerun after link_reset, pipe_reset or a cleared enable skips the LUT, which those keep
-  task automatic apply_case_writes(input bit with_lut = 1'b1);
+  // A rerun after link_reset, pipe_reset or a cleared enable skips the LUT, which those keep.
+  // frame_check 0 or 1 replaces CONTROL[3] of the case's last write.
+  task automatic apply_case_writes(input bit with_lut = 1'b1, input int frame_check = -1);
     logic [6:0] address;
+    logic [15:0] data;
     for (int index = 0; index < write_count; index++) begin
       address = case_writes[index][22:16];
+      data = case_writes[index][15:0];
+      if (index == write_count - 1 && frame_check >= 0)
+        data[3] = frame_check[0];
       if (with_lut || address < REG_LUT_ADDR || address > REG_LUT_WDATA_HI)
-        reg_write(address, case_writes[index][15:0]);
+        reg_write(address, data);
     end
   endtask
 
@@ -620,6 +661,8 @@ module ruffe_c2c_tb;
   endtask
 
   task automatic monitor_start(input bit allow_cut);
+    for (int frame = 0; frame < MAX_FRAMES; frame++)
+      frame_checked[frame] = case_checked;
     expect_index = 0;
     frames_received = 0;
     mismatches = 0;
@@ -645,8 +688,8 @@ module ruffe_c2c_tb;
     if (frames_received < frame_count)
       fail_now($sformatf("%0d of %0d frames received (%0d bytes)", frames_received, frame_count, expect_index));
     #(20.0e3);
-    if (expect_index != byte_count || frames_received != frame_count)
-      fail($sformatf("%0d bytes received, expected %0d", expect_index, byte_count));
+    if (expect_index != expected_bytes() || frames_received != frame_count)
+      fail($sformatf("%0d bytes received, expected %0d", expect_index, expected_bytes()));
     compare_on = 1'b0;
     read_status(status);
     if (status[LINK_OVERFLOW])
@@ -890,7 +933,7 @@ module ruffe_c2c_tb;
     stream_case();
     wait (words_launched >= stream_first + word_count * 2 / 5);
     chip_reset(100.0);
-    reg_expect(REG_ID, 16'hC2C1, "first SPI frame after rst_n");
+    reg_expect(REG_ID, DESIGN_ID, "first SPI frame after rst_n");
     reg_expect(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
     if (words_launched > stream_last)
       fail("link stream ended before the reset test");
@@ -940,7 +983,7 @@ module ruffe_c2c_tb;
 
   task automatic check_reset_values(input string when);
     logic [15:0] status;
-    reg_expect(REG_ID, 16'hC2C1, when);
+    reg_expect(REG_ID, DESIGN_ID, when);
     reg_expect(REG_CONTROL, 16'h0000, when);
     reg_expect(REG_IRQ_MASK, 16'h0000, when);
     reg_expect(REG_LINE_ZONES, 16'h0008, when);
@@ -1016,7 +1059,7 @@ module ruffe_c2c_tb;
     int count;
 
     // Reset values
-    reg_expect(REG_ID, 16'hC2C1, "reset value");
+    reg_expect(REG_ID, DESIGN_ID, "reset value");
     reg_expect(REG_CONTROL, 16'h0000, "reset value");
     reg_expect(REG_COMMAND, 16'h0000, "reset value");
     reg_expect(REG_STATUS, 16'h0001, "reset value");
@@ -1079,7 +1122,7 @@ module ruffe_c2c_tb;
     spi_transfer({1'b1, REG_LINE_ZONES, 8'h00, 16'h0005}, 31, 25.0, 1'b0, value);
     reg_expect(REG_LINE_ZONES, written[1] & mask[1], "frame cut short");
     reg_write(REG_ID, 16'h1234);
-    reg_expect(REG_ID, 16'hC2C1, "write to ID");
+    reg_expect(REG_ID, DESIGN_ID, "write to ID");
     reg_write(7'h0A, 16'hFFFF);
     reg_expect(7'h0A, 16'h0000, "write to an unlisted address");
     reg_write(REG_STATUS, 16'h000F);
@@ -1226,7 +1269,7 @@ module ruffe_c2c_tb;
     rst_n = 1'b1;
     irq_mask_written = 16'h0000;
     #(100.0);
-    reg_expect(REG_ID, 16'hC2C1, "first SPI frame after test mode");
+    reg_expect(REG_ID, DESIGN_ID, "first SPI frame after test mode");
   endtask
 
   task automatic run_pause();
@@ -1490,6 +1533,200 @@ module ruffe_c2c_tb;
       fail($sformatf("STATUS %04h after the BIST, expected 000D", status));
   endtask
 
+  // FRAME CHECK BYTE
+
+  // Holds back the 32nd edge of a CONTROL write until frame `frame` has shown byte target - 2
+  // on the port, then releases it so that the write acts in the middle of byte target. From the
+  // 32nd edge a write takes four clk_core cycles to act, and a byte is shown for four.
+  task automatic control_write_at_byte(input logic [15:0] value, input int frame, input int target);
+    realtime limit;
+    spi_gate = 1'b0;
+    fork
+      reg_write(REG_CONTROL, value, 25.0, 1'b1);
+      begin
+        limit = $realtime + word_count * link_period * 2.5 + 400.0e3;
+        do begin
+          @(posedge ofs_clk);
+          #0.1;
+        end while (!(ofs_strobe && run_frame == frame && run_bytes == target - 1) && $realtime < limit);
+        if (!(ofs_strobe && run_frame == frame && run_bytes == target - 1))
+          fail_now($sformatf("byte %0d of frame %0d never shown for the CONTROL write %04h", target - 2, frame, value));
+        repeat (3)
+          @(posedge clk_core);
+        if (spi_edges != 31)
+          fail_now("CONTROL write not waiting at its 32nd edge when the frame came");
+        spi_gate = 1'b1;
+      end
+    join
+    spi_gate = 1'b0;
+  endtask
+
+  // Sends the case with its check bytes and sets pipe_reset during byte target of frame `frame`.
+  // The frame must end after that byte, as far as it came exact, with nothing after it.
+  task automatic cut_at_byte(input int frame, input int target);
+    logic [15:0] status;
+    reg_write(REG_STATUS, STICKY);
+    runs_seen = 0;
+    monitor_start(1'b1);
+    apply_case_writes(1'b0);
+    stream_case();
+    control_write_at_byte(ENABLE | PIPE_RESET | FRAME_CHECK, frame, target);
+    wait (runs_seen == frame + 1);
+    port_quiet = 1'b1;
+    if (target + 1 < sent_bytes(frame)) begin
+      if (cut_length != target + 1 || frames_received != frame)
+        fail($sformatf("pipe_reset in byte %0d of frame %0d: frame of %0d bytes, expected %0d", target, frame,
+                       cut_length < 0 ? sent_bytes(frame) : cut_length, target + 1));
+    end else if (cut_length >= 0 || frames_received != frame + 1) begin
+      fail($sformatf("pipe_reset in the check byte of frame %0d: frame of %0d bytes, expected all %0d", frame,
+                     cut_length, sent_bytes(frame)));
+    end
+    $display("pipe_reset in byte %0d of frame %0d: %0d whole frames, then %0d bytes", target, frame,
+             frames_received, cut_length < 0 ? 0 : cut_length);
+    cut_allowed = 1'b0;
+    compare_on = 1'b0;
+
+    // The frame counted at its last offset byte, and CONTROL[3] stays through pipe_reset
+    stop_stream();
+    reg_write(REG_CONTROL, FRAME_CHECK);
+    reg_expect(REG_CONTROL, FRAME_CHECK, "CONTROL after pipe_reset with frame_check");
+    read_status(status);
+    if (!status[BAND_SENT])
+      fail($sformatf("STATUS %04h after pipe_reset in byte %0d, expected band_sent", status, target));
+    reg_expect(REG_BAND_COUNT, 16'h0000, "BAND_COUNT after pipe_reset");
+    wait_idle(50.0e3);
+    port_quiet = 1'b0;
+  endtask
+
+  // Eight zones. Read-back and resets of CONTROL[3], then frame 0 without the check byte and
+  // frame 1 with it, the bit being set while frame 0 is on the port.
+  task automatic run_frame_check();
+    reg_expect(REG_ID, DESIGN_ID, "ID");
+    reg_expect(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
+    reg_write(REG_CONTROL, 16'hFFF8);
+    reg_expect(REG_CONTROL, FRAME_CHECK, "CONTROL written with FFF8");
+    reg_write(REG_CONTROL, FRAME_CHECK | PIPE_RESET);
+    reg_expect(REG_CONTROL, FRAME_CHECK | PIPE_RESET, "frame_check with pipe_reset");
+    reg_write(REG_CONTROL, FRAME_CHECK | LINK_RESET);
+    reg_expect(REG_CONTROL, FRAME_CHECK | LINK_RESET, "frame_check with link_reset");
+    reg_write(REG_CONTROL, FRAME_CHECK);
+    reg_expect(REG_CONTROL, FRAME_CHECK, "frame_check after the reset bits");
+    chip_reset(100.0);
+    reg_expect(REG_CONTROL, 16'h0000, "frame_check after rst_n");
+
+    monitor_start(1'b0);
+    frame_checked[0] = 1'b0;
+    apply_case_writes(1'b1, 0);
+    stream_case();
+    control_write_at_byte(ENABLE | FRAME_CHECK, 0, frame_bytes / 2);
+    finish_case();
+    reg_expect(REG_CONTROL, ENABLE | FRAME_CHECK, "CONTROL after the case");
+    reg_expect(REG_BAND_COUNT, 16'(frame_count - 1), "BAND_COUNT after the case");
+  endtask
+
+  // One zone. Frame 0 with the check byte and frame 1 without, the bit being cleared while
+  // frame 0 is on the port. Then pipe_reset in the last offset byte and in the check byte, each
+  // followed by whole frames, and CONTROL[3] written while BIST runs.
+  task automatic run_check_cut();
+    logic [15:0] status;
+    int last_offset;
+    last_offset = frame_bytes - 2;
+
+    monitor_start(1'b0);
+    frame_checked[1] = 1'b0;
+    apply_case_writes();
+    stream_case();
+    control_write_at_byte(ENABLE, 0, frame_bytes / 2);
+    finish_case();
+    reg_expect(REG_CONTROL, ENABLE, "CONTROL after the case");
+
+    clean_restart();
+    cut_at_byte(0, last_offset);
+    cut_at_byte(1, last_offset + 1);
+
+    // BIST takes CONTROL[3] from every CONTROL write and refuses only enable
+    reg_write(REG_CONTROL, 16'h0000);
+    reg_write(REG_STATUS, STICKY);
+    reg_write(REG_COMMAND, 16'h0001);
+    port_quiet = 1'b1;
+    reg_write(REG_CONTROL, ENABLE | FRAME_CHECK);
+    read_status(status);
+    if (!status[BIST_RUNNING] || !status[REFUSED])
+      fail($sformatf("enable with frame_check during BIST: STATUS %04h, expected running and refused", status));
+    reg_expect(REG_CONTROL, FRAME_CHECK, "enable with frame_check written during BIST");
+    reg_write(REG_STATUS, STICKY);
+    reg_write(REG_CONTROL, 16'h0000);
+    reg_expect(REG_CONTROL, 16'h0000, "frame_check cleared during BIST");
+    reg_write(REG_CONTROL, FRAME_CHECK);
+    read_status(status);
+    if (!status[BIST_RUNNING] || status[REFUSED])
+      fail($sformatf("frame_check alone during BIST: STATUS %04h, expected running and not refused", status));
+    reg_expect(REG_CONTROL, FRAME_CHECK, "frame_check written during BIST");
+    wait_bist_done();
+    port_quiet = 1'b0;
+    read_status(status);
+    if (!status[BIST_DONE] || !status[BIST_PASS])
+      fail($sformatf("STATUS %04h after BIST", status));
+    reg_expect(REG_CONTROL, FRAME_CHECK, "frame_check after BIST");
+
+    // The LUT again, since BIST leaves it at zero
+    reg_write(REG_STATUS, STICKY);
+    start_case();
+    finish_case();
+  endtask
+
+  task automatic wait_bist_done();
+    realtime limit;
+    limit = $realtime + 20000 * core_period;
+    while (!bist_done && $realtime < limit)
+      @(posedge clk_core);
+    if (!bist_done)
+      fail_now("bist_done not high 20,000 cycles after the BIST start");
+    #(100.0);
+  endtask
+
+  // MACRO FAULT
+  // The bench's macro models hold one read-data bit stuck in a single macro through a BIST, first
+  // in u_scan1 (512x64) and then in u_ref_b2 (512x32). Each BIST must fail on that macro alone,
+  // and a last one without a fault must pass, so every start clears the flags.
+
+  task automatic bist_with_fault(input int macro, input int stuck_bit, input bit stuck_value);
+    logic [15:0] status;
+    logic [11:0] expected;
+    string what;
+    expected = (macro < 0) ? 12'h000 : 12'(1 << macro);
+    what = (macro < 0) ? "BIST without a fault" : $sformatf("BIST with a stuck bit in macro %0d", macro);
+    reg_write(REG_STATUS, STICKY);
+    bench_faults::stuck_macro = macro;
+    bench_faults::stuck_bit = stuck_bit;
+    bench_faults::stuck_value = stuck_value;
+    reg_write(REG_COMMAND, 16'h0001);
+    #(500.0);
+    if (bist_done)
+      fail("bist_done still high 500 ns after a BIST start");
+    wait_bist_done();
+    bench_faults::stuck_macro = -1;
+    $display("%s: bist_fail %03h", what, bist_fail);
+    if (bist_fail != expected)
+      fail($sformatf("%s: bist_fail %03h, expected %03h", what, bist_fail, expected));
+    read_status(status);
+    if (status[BIST_RUNNING] || !status[BIST_DONE] || status[BIST_PASS] != (macro < 0))
+      fail($sformatf("%s: STATUS %04h", what, status));
+    reg_expect(REG_BIST_FAIL, 16'(expected), what);
+  endtask
+
+  task automatic run_bist_fault();
+    stop_stream();
+    compare_on = 1'b0;
+    reg_write(REG_CONTROL, 16'h0000);
+    wait_idle(300.0e3);
+    port_quiet = 1'b1;
+    bist_with_fault(8, 45, 1'b0);
+    bist_with_fault(6, 20, 1'b1);
+    bist_with_fault(-1, 0, 1'b0);
+    port_quiet = 1'b0;
+  endtask
+
   // MAIN
 
   function automatic string run_case(input string name);
@@ -1499,8 +1736,10 @@ module ruffe_c2c_tb;
       "edges":          return "solid_edges";
       "singular":       return "singular";
       "pages":          return "pages";
-      "mbist", "reset_alone", "reset_together", "spi", "offset_port", "lut_refused", "cut_read":
-                        return "small";
+      "mbist", "reset_alone", "reset_together", "spi", "offset_port", "lut_refused", "cut_read",
+      "bist_fault":     return "small";
+      "frame_check":    return "frame_check_8zones";
+      "check_cut":      return "frame_check_1zone";
       default:          return "";
     endcase
   endfunction
@@ -1509,15 +1748,15 @@ module ruffe_c2c_tb;
   function automatic real run_time(input string name, input real case_ns);
     case (name)
       "reset_alone", "singular": return 15.0 * case_ns;
+      "check_cut":               return 10.0 * case_ns;
       "reset_together":          return 3.0 * SWEEP_POSITIONS * case_ns;
-      "cut_read":                return 0.2e6;
+      "cut_read", "bist_fault":  return 0.2e6;
       default:                   return 6.0 * case_ns;
     endcase
   endfunction
 
   initial begin
     real period_argument;
-    real case_ns;
     logic [15:0] status;
     string run_names [$];
     int name_start;
@@ -1531,21 +1770,22 @@ module ruffe_c2c_tb;
       core_period = period_argument;
     link_lag = int'($urandom_range(0, 3));
 
-    // A comma list runs its tests one after another from the same power-on reset, so they must
-    // share a case
+    // A comma list runs its tests one after another. A test on another case than the one before
+    // starts from a chip reset.
     name_start = 0;
     for (int position = 0; position <= test_name.len(); position++)
       if (position == test_name.len() || test_name[position] == ",") begin
         run_names.push_back(test_name.substr(name_start, position - 1));
         name_start = position + 1;
       end
-    case_name = run_case(run_names[0]);
+    watchdog_ns = 0.5e6;
     foreach (run_names[index]) begin
       if (run_case(run_names[index]) == "")
         fail_now({"unknown run '", run_names[index], "'"});
-      if (run_case(run_names[index]) != case_name)
-        fail_now({"runs of '", test_name, "' use different cases"});
+      load_case(run_case(run_names[index]), 1'b0);
+      watchdog_ns += run_time(run_names[index], word_count * link_period + write_count * 1.8e3);
     end
+    case_name = run_case(run_names[0]);
     load_case(case_name);
 
     // The pause run models a slower core crystal and an FPGA that stops as late as it may
@@ -1553,10 +1793,6 @@ module ruffe_c2c_tb;
       core_period = core_period * 1.5;
       link_lag = 3;
     end
-    case_ns = word_count * link_period + write_count * 1.8e3;
-    watchdog_ns = 0.5e6;
-    foreach (run_names[index])
-      watchdog_ns += run_time(run_names[index], case_ns);
     $display("run %s: clk_core %0.3f ns, FPGA pause lag %0d", test_name, core_period, link_lag);
     setup_done = 1'b1;
 
@@ -1567,7 +1803,16 @@ module ruffe_c2c_tb;
     rst_n = 1'b1;
     #(100.0);
 
-    foreach (run_names[index])
+    foreach (run_names[index]) begin
+      if (run_case(run_names[index]) != case_name) begin
+        stop_stream();
+        compare_on = 1'b0;
+        port_quiet = 1'b0;
+        #(200.0);
+        chip_reset(200.0);
+        case_name = run_case(run_names[index]);
+        load_case(case_name);
+      end
       case (run_names[index])
         "workload":       run_workload();
         "mbist":          run_mbist();
@@ -1582,8 +1827,12 @@ module ruffe_c2c_tb;
         "singular":       run_singular();
         "pages":          run_plain(1'b0);
         "cut_read":       run_cut_read();
+        "frame_check":    run_frame_check();
+        "check_cut":      run_check_cut();
+        "bist_fault":     run_bist_fault();
         default:          fail_now("no run");
       endcase
+    end
 
     read_status(status);
     if (status[LINK_OVERFLOW])
diff --git a/tb/sram_models.sv b/tb/sram_models.sv
new file mode 100644
index 0000000..4c50cb0
--- /dev/null
+++ b/tb/sram_models.sv
@@ -0,0 +1,156 @@
+// STUCK READ-DATA BIT
+// The macro's number is the bist_fail bit of the wrapper that holds it, found once from the
+// instance path, which names the wrapper in the RTL and in every netlist.
+module sram_stuck_bit #(
+  parameter int WIDTH = 32
+) (
+  input  logic [WIDTH-1:0] array_dout,
+  output logic [WIDTH-1:0] dout
+);
+
+  int macro_number = -1;
+
+  function automatic string wrapper_name(input int number);
+    case (number)
+      0:       return "u_ref_a0";
+      1:       return "u_ref_a1";
+      2:       return "u_ref_a2";
+      3:       return "u_ref_a3";
+      4:       return "u_ref_b0";
+      5:       return "u_ref_b1";
+      6:       return "u_ref_b2";
+      7:       return "u_scan0";
+      8:       return "u_scan1";
+      9:       return "u_lut";
+      10:      return "u_zone0";
+      default: return "u_zone1";
+    endcase
+  endfunction
+
+  function automatic bit holds(input string path, input string part);
+    for (int start = 0; start + part.len() <= path.len(); start++)
+      if (path.substr(start, start + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int number = 0; number < 12; number++)
+      if (holds(path, {".", wrapper_name(number), "."}))
+        macro_number = number;
+  end
+
+  logic [WIDTH-1:0] stuck_mask;
+
+  assign stuck_mask = (macro_number >= 0 && macro_number == bench_faults::stuck_macro)
+                    ? WIDTH'(1) << bench_faults::stuck_bit : '0;
+  assign dout = (array_dout & ~stuck_mask) | (bench_faults::stuck_value ? stuck_mask : '0);
+
+endmodule
+
+// MACROS
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [8:0]  A_ADDR,
+  input  wire [31:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [31:0] A_DOUT,
+  input  wire [31:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [31:0] A_BIST_DIN,
+  input  wire [31:0] A_BIST_BM
+);
+
+  wire [31:0] array_dout;
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (32),
+    .P_ADDR_WIDTH (9)
+  ) u_array (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (A_ADDR),
+    .A_DLY       (A_DLY),
+    .A_DIN       (A_DIN),
+    .A_DOUT      (array_dout),
+    .A_BM        (A_BM),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (A_BIST_ADDR),
+    .A_BIST_DIN  (A_BIST_DIN),
+    .A_BIST_BM   (A_BIST_BM)
+  );
+
+  sram_stuck_bit #(.WIDTH(32)) u_stuck (
+    .array_dout (array_dout),
+    .dout       (A_DOUT)
+  );
+
+endmodule
+
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [8:0]  A_ADDR,
+  input  wire [63:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [63:0] A_DOUT,
+  input  wire [63:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [63:0] A_BIST_DIN,
+  input  wire [63:0] A_BIST_BM
+);
+
+  wire [63:0] array_dout;
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (64),
+    .P_ADDR_WIDTH (9)
+  ) u_array (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (A_ADDR),
+    .A_DLY       (A_DLY),
+    .A_DIN       (A_DIN),
+    .A_DOUT      (array_dout),
+    .A_BM        (A_BM),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (A_BIST_ADDR),
+    .A_BIST_DIN  (A_BIST_DIN),
+    .A_BIST_BM   (A_BIST_BM)
+  );
+
+  sram_stuck_bit #(.WIDTH(64)) u_stuck (
+    .array_dout (array_dout),
+    .dout       (A_DOUT)
+  );
+
+endmodule
