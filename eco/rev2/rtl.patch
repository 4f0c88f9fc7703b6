diff --git a/rtl/c2c_core.sv b/rtl/c2c_core.sv
index 943d560..d550153 100644
--- a/rtl/c2c_core.sv
+++ b/rtl/c2c_core.sv
@@ -35,6 +35,7 @@ module c2c_core #(
 
   // CONTROL
   logic        enable;
+  logic        frame_check;
   logic        link_reset;
   logic        pipe_reset;
 
@@ -198,6 +199,7 @@ module c2c_core #(
     .enable           (enable),
     .link_reset       (link_reset),
     .pipe_reset       (pipe_reset),
+    .frame_check      (frame_check),
     .bus_valid        (bus_valid),
     .bus_write        (bus_write),
     .bus_address      (bus_address),
@@ -479,6 +481,7 @@ module c2c_core #(
     .core_rst_n   (core_rst_n),
     .pipe_rst_n   (pipe_rst_n),
     .bist_running (bist_running),
+    .frame_check  (frame_check),
     .ofs_clk      (ofs_clk),
     .ofs_strobe   (ofs_strobe),
     .ofs_data     (ofs_data_func),
diff --git a/rtl/c2c_offset_tx.sv b/rtl/c2c_offset_tx.sv
index 21090d5..21d3684 100644
--- a/rtl/c2c_offset_tx.sv
+++ b/rtl/c2c_offset_tx.sv
@@ -4,6 +4,7 @@ module c2c_offset_tx (
   input  logic        core_rst_n,
   input  logic        pipe_rst_n,
   input  logic        bist_running,
+  input  logic        frame_check,
   output logic        ofs_clk,
   output logic        ofs_strobe,
   output logic [7:0]  ofs_data,
@@ -19,12 +20,15 @@ module c2c_offset_tx (
   output logic        frame_done
 );
 
+  // SEND_CHECK is the only state with bits 2 and 0 both set; the check byte's
+  // data select reads those two bits alone (code 3'b111 is never reached).
   typedef enum logic [2:0] {
-    SEND_IDLE,
-    SEND_ZONES,
-    SEND_VALID,
-    SEND_HIGH,
-    SEND_LOW
+    SEND_IDLE  = 3'd0,
+    SEND_ZONES = 3'd1,
+    SEND_VALID = 3'd2,
+    SEND_HIGH  = 3'd3,
+    SEND_LOW   = 3'd4,
+    SEND_CHECK = 3'd5
   } byte_t;
 
   logic [1:0] divider;
@@ -38,6 +42,10 @@ module c2c_offset_tx (
   logic       last_byte;
   logic       sending;
   logic [7:0] byte_value;
+  logic       shown;
+  logic       first_shown;
+  logic       check_on;
+  logic [7:0] check;
 
   // PORT CLOCK
   // Johnson count 00, 01, 11, 10: ofs_clk is high for two cycles from the 01 to 11 step.
@@ -75,7 +83,9 @@ module c2c_offset_tx (
         SEND_HIGH:
           next_byte <= SEND_LOW;
         SEND_LOW:
-          if (last_byte)
+          if (last_byte && check_on)
+            next_byte <= SEND_CHECK;
+          else if (last_byte)
             next_byte <= SEND_IDLE;
           else if (last_offset) begin
             next_byte <= SEND_VALID;
@@ -85,6 +95,8 @@ module c2c_offset_tx (
             next_byte <= SEND_HIGH;
             offset    <= offset + 3'd1;
           end
+        SEND_CHECK:
+          next_byte <= SEND_IDLE;
         default:
           next_byte <= SEND_IDLE;
       endcase
@@ -93,13 +105,35 @@ module c2c_offset_tx (
   assign frame_done = sending && last_byte;
 
   always_comb
-    case (next_byte)
-      SEND_ZONES: byte_value = {4'h0, frame_zones};
-      SEND_VALID: byte_value = {2'b00, frame_valid};
-      SEND_HIGH:  byte_value = frame_offset[15:8];
-      SEND_LOW:   byte_value = frame_offset[7:0];
-      default:    byte_value = band_number;
-    endcase
+    if (next_byte[2] && next_byte[0])
+      byte_value = check;
+    else
+      case (next_byte)
+        SEND_ZONES: byte_value = {4'h0, frame_zones};
+        SEND_VALID: byte_value = {2'b00, frame_valid};
+        SEND_HIGH:  byte_value = frame_offset[15:8];
+        SEND_LOW:   byte_value = frame_offset[7:0];
+        default:    byte_value = band_number;
+      endcase
+
+  // FRAME CHECK BYTE
+  // The check is the XOR of the bytes that the port register has shown, taken
+  // in the core cycle after each slot that loaded a strobed byte (divider 10).
+  // The frame's first byte restarts it and samples CONTROL[3], so a write of
+  // the bit during a frame does not change that frame. At the check byte's
+  // own slot the check holds the XOR of bytes 0 to 1 + 13 * LINE_ZONES.
+  assign shown       = divider[1] && !divider[0] && ofs_strobe;
+  assign first_shown = shown && (next_byte == SEND_ZONES);
+
+  always_ff @(posedge clk or negedge pipe_rst_n)
+    if (!pipe_rst_n) begin
+      check_on <= 1'b0;
+      check    <= '0;
+    end else if (shown) begin
+      if (first_shown)
+        check_on <= frame_check;
+      check <= (first_shown ? 8'h00 : check) ^ ofs_data;
+    end
 
   // BAND NUMBER
   always_ff @(posedge clk or negedge pipe_rst_n)
diff --git a/rtl/c2c_regs.sv b/rtl/c2c_regs.sv
index 3a199a0..d689987 100644
--- a/rtl/c2c_regs.sv
+++ b/rtl/c2c_regs.sv
@@ -11,6 +11,7 @@ module c2c_regs (
   output logic        enable,
   output logic        link_reset,
   output logic        pipe_reset,
+  output logic        frame_check,
   // REGISTER BUS TO THE UNITS
   output logic        bus_valid,
   output logic        bus_write,
@@ -50,7 +51,7 @@ module c2c_regs (
   localparam logic [6:0] ADDR_LUT_RD_LO   = 7'h1B;
   localparam logic [6:0] ADDR_LUT_RD_HI   = 7'h1C;
 
-  localparam logic [15:0] DESIGN_ID = 16'hC2C1;
+  localparam logic [15:0] DESIGN_ID = 16'hC2C2;
 
   typedef enum logic [1:0] {
     WAIT_REQUEST,
@@ -243,6 +244,16 @@ module c2c_regs (
       pipe_reset <= cmd_data[2] && !running_seen;
     end
 
+  // CONTROL[3], frame_check, is taken from every CONTROL write, also while
+  // BIST runs and from a write whose other bits are refused: the offset
+  // sender reads it only as a frame starts, and no frame starts while BIST
+  // runs.
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      frame_check <= 1'b0;
+    else if ((state == EXECUTE) && write_control)
+      frame_check <= cmd_data[3];
+
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n)
       bist_start <= 1'b0;
@@ -282,7 +293,7 @@ module c2c_regs (
     read_value = 16'h0000;
     case (cmd_addr)
       ADDR_ID:          read_value = DESIGN_ID;
-      ADDR_CONTROL:     read_value = {13'h0000, pipe_reset, link_reset, enable};
+      ADDR_CONTROL:     read_value = {12'h000, frame_check, pipe_reset, link_reset, enable};
       ADDR_STATUS:      read_value = {4'h0, sticky, bist_pass, done_seen, running_seen, idle};
       ADDR_IRQ_MASK:    read_value = {irq_mask, 4'h0};
       ADDR_BIST_FAIL:   read_value = {4'h0, fail_seen};
--- a/rtl/c2c_fp_recip.sv
+++ b/rtl/c2c_fp_recip.sv
@@ -36,7 +36,11 @@
   logic        div_clk;
   logic [24:0] remainder;
   logic [24:0] quotient;
-  logic [23:0] divisor;
+  // The divisor's leading 1 is a constant, not a register: the netlist of
+  // release 1.3 already holds it so, and a register of its own started at X
+  // and was loaded with 1 at every start.
+  logic [22:0] divisor;
+  logic [23:0] divisor_full;
   logic [7:0]  exponent;
   logic [25:0] difference;
 
@@ -47,13 +51,14 @@
     .gclk    (div_clk)
   );
 
-  assign difference = {1'b0, remainder} - {2'b00, divisor};
+  assign divisor_full = {1'b1, divisor};
+  assign difference = {1'b0, remainder} - {2'b00, divisor_full};
 
   always_ff @(posedge div_clk) begin
     if (start) begin
       remainder <= 25'h1000000;
       quotient <= 25'd0;
-      divisor <= {1'b1, d[22:0]};
+      divisor <= d[22:0];
       exponent <= d[30:23];
     end else if (step) begin
       remainder <= difference[25] ? {remainder[23:0], 1'b0} : {difference[23:0], 1'b0};
