--- a/tb/coypu_tb_pkg.sv
+++ b/tb/coypu_tb_pkg.sv
@@ -36,6 +36,7 @@
   localparam logic [3:0] ERROR_HOLE           = 4'h2;
   localparam logic [3:0] ERROR_TABLE_DROP     = 4'h4;
   localparam logic [3:0] ERROR_STRAY_BEAT     = 4'h8;
+  localparam logic [4:0] ERROR_START_DISABLED = 5'h10;
 
   localparam logic [31:0] TABLE_READ_BUSY = 32'h8000_0000;
   localparam logic [31:0] BUSY_CODE       = 32'hBAD0_BAD0;
@@ -45,10 +46,11 @@
   localparam int TABLE_PHASE1 = 2;
   localparam int TABLE_NONE   = 3;
 
-  // ID of the base revision and of the final drop after ECO 1, in which bit 0
-  // shows the roll-off and bit 1 a curve that resets to unity gain
+  // ID of the base revision and of the speed grade after ECO 2, in which bit 0
+  // shows the roll-off, bit 1 a curve that resets to unity gain and bit 2 the
+  // ERROR bit START_DISABLED
   localparam logic [31:0] ID_BASE  = 32'h434F_4400;
-  localparam logic [31:0] ID_FINAL = 32'h434F_4403;
+  localparam logic [31:0] ID_FINAL = 32'h434F_4407;
 
   // ROLLOFF_CURVE[s] after a core reset: BASE = 16384 (1.0), SLOPE = 0
   localparam logic [31:0] CURVE_RESET = 32'h0000_4000;
--- a/tb/output_checker.sv
+++ b/tb/output_checker.sv
@@ -73,7 +73,12 @@
   int     model_holes = 0;
   int     model_starts = 0;
   int     model_alines = 0;
-  logic [3:0] model_errors = 4'h0;
+  logic [4:0] model_errors = 5'h0;
+
+  // START_DISABLED of a start that the core may or may not have seen while
+  // disabled, and the cycle in which the core reset was last seen on the pin
+  logic   start_disabled_open = 1'b0;
+  longint reset_cycle = -10;
 
   // Output frame state
   aline_t current;
@@ -144,7 +149,8 @@
     model_holes = 0;
     model_starts = 0;
     model_alines = 0;
-    model_errors = 4'h0;
+    model_errors = 5'h0;
+    start_disabled_open = 1'b0;
   endfunction
 
   // Find the expected block of A-line a under a settings set, with or without the roll-off
@@ -167,6 +173,7 @@
   always @(posedge clk) begin
     if (!rst_n) begin
       core_reset();
+      reset_cycle = cycle;
     end else if (beats_left > 0) begin
       if (in_start) begin
         model_starts = model_starts < 16'hFFFF ? model_starts + 1 : model_starts;
@@ -182,6 +189,9 @@
       int a;
       if (enable_changing) begin
         fail($sformatf("testbench: start at cycle %0d while ENABLE is being written", cycle));
+        // The core cycle of the CTRL write is not known here, so the start
+        // was either accepted or flagged as a start while disabled
+        start_disabled_open = 1'b1;
       end
       if (announced.size() == 0) begin
         fail($sformatf("testbench: accepted start at cycle %0d was not announced", cycle));
@@ -218,6 +228,17 @@
         model_errors |= ERROR_HOLE;
       end
       beats_left = 127;
+    end else if (in_start) begin
+      // The reset synchronizer holds the core for two edges after the pin
+      // rises, so the flag of a start in the first cycles is left open. One
+      // more cycle covers a release close to an edge.
+      if (cycle - reset_cycle <= 3) begin
+        $display("  start at cycle %0d, %0d cycles after the core reset: START_DISABLED not judged",
+                 cycle, cycle - reset_cycle);
+        start_disabled_open = 1'b1;
+      end else begin
+        model_errors |= ERROR_START_DISABLED;
+      end
     end else if (in_valid && in_start !== 1'b1 && enable_changing) begin
       fail($sformatf("testbench: valid beat at cycle %0d while ENABLE is being written", cycle));
     end else if (in_valid && in_start !== 1'b1 && enabled) begin
--- a/tb/coypu_demod_tb.sv
+++ b/tb/coypu_demod_tb.sv
@@ -290,11 +290,20 @@
     u_stream.aline(a, holes, starts);
   endtask
 
+  // Read ERROR against bits 0 to 3 and the framing model's START_DISABLED,
+  // which either value passes where the model left it open
+  task automatic expect_error(logic [3:0] low_bits, string what);
+    logic [31:0] value;
+    logic [31:0] open;
+    open = u_check.start_disabled_open ? {27'h0, ERROR_START_DISABLED} : 32'h0;
+    u_host.read(ADDR_ERROR, value);
+    check_equal(what, value & ~open, {27'h0, u_check.model_errors[4], low_bits} & ~open);
+  endtask
+
   // Compare the error and counter registers with the framing model
   task automatic check_counters(string where);
     logic [31:0] value;
-    u_host.read(ADDR_ERROR, value);
-    check_equal($sformatf("ERROR (%s)", where), value, {28'h0, u_check.model_errors});
+    expect_error(u_check.model_errors[3:0], $sformatf("ERROR (%s)", where));
     u_host.read(ADDR_COUNTS, value);
     check_equal($sformatf("COUNTS (%s)", where), value, {16'(u_check.model_starts), 16'(u_check.model_holes)});
     u_host.read(ADDR_ALINE_COUNT, value);
@@ -528,13 +537,14 @@
     check_counters("after holes and starts");
 
     // Clear the sticky bits one at a time
-    value = {28'h0, u_check.model_errors};
+    value = {27'h0, u_check.model_errors};
     write_reg(ADDR_ERROR, {28'h0, ERROR_HOLE});
     value &= ~{28'h0, ERROR_HOLE};
     expect_reg(ADDR_ERROR, value, "ERROR after clearing HOLE");
     write_reg(ADDR_ERROR, 32'h0);
     expect_reg(ADDR_ERROR, value, "ERROR after writing 0");
     write_reg(ADDR_ERROR, 32'hFFFF_FFF0);
+    value &= ~{27'h0, ERROR_START_DISABLED};
     expect_reg(ADDR_ERROR, value, "ERROR after writing upper bits");
     write_reg(ADDR_ERROR, {28'h0, ERROR_START_IN_ALINE});
     value &= ~{28'h0, ERROR_START_IN_ALINE};
@@ -781,7 +791,7 @@
     write_reg(ADDR_TABLE_DATA_LO, 32'h1234_5678);
     write_reg(ADDR_TABLE_DATA_HI, 32'h9ABC_DEF0);
     expect_reg(ADDR_TABLE_ADDR, TABLE_READ_BUSY | {22'h0, 2'(TABLE_NONE), 8'd8}, "TABLE_ADDR after writing table 3");
-    expect_reg(ADDR_ERROR, 32'h0, "ERROR after writing table 3");
+    expect_error(4'h0, "ERROR after writing table 3");
 
     // Read back what was written
     progress("reading the tables back");
@@ -895,7 +905,7 @@
         read_and_check(t, FIRST + w, shadow[t][w], "after the same word of another memory");
       end
     end
-    expect_reg(ADDR_ERROR, 32'h0, "ERROR after the read checks");
+    expect_error(4'h0, "ERROR after the read checks");
   endtask
 
   // limits: rounding steps and every clamp of the data path, on the limit tables
