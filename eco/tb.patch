--- a/tb/coypu_demod_tb.sv
+++ b/tb/coypu_demod_tb.sv
@@ -1,12 +1,18 @@
 // Coypu-DEMOD top-level testbench
 
+// Case files: headers from the include path, hex files from CASES_DIR, by
+// default tests/cases of the folder that the bench runs in
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
 module coypu_demod_tb;
 
   import coypu_tb_pkg::*;
 
-`include "tests/cases/cases.svh"
-`include "tests/cases/limits.svh"
-`include "tests/cases/rolloff.svh"
+`include "cases.svh"
+`include "limits.svh"
+`include "rolloff.svh"
 
   // Clocks, resets and test pins
   logic clk = 1'b0;
@@ -193,11 +199,11 @@
   task automatic find_revision();
     logic [31:0] value;
     u_host.read(ADDR_ID, value);
-    if (value[31:1] !== ID_BASE[31:1]) begin
+    if (value !== ID_BASE && value !== ID_FINAL) begin
       fail($sformatf("ID read 0x%08h, which is neither revision", value));
     end
     rolloff_present = value[0] === 1'b1;
-    id_value = ID_BASE | {31'h0, rolloff_present};
+    id_value = rolloff_present ? ID_FINAL : ID_BASE;
     revision_known = 1'b1;
     progress(rolloff_present ? "final drop, with the roll-off" : "base revision");
   endtask
@@ -309,8 +315,8 @@
     end
   endtask
 
-  // Final checks and verdict of every run
-  task automatic finish_run();
+  // Final checks of every run
+  task automatic finish_part();
     logic [31:0] value;
     wait_quiet();
     if (u_check.announced.size() != 0) begin
@@ -320,6 +326,10 @@
     if (!value[1] || value[0]) begin
       fail($sformatf("STATUS 0x%08h at the end: expected IDLE and no TABLE_BUSY", value));
     end
+  endtask
+
+  // Latency and verdict over all runs of the simulation
+  task automatic finish_run();
     if (u_check.latency_max < 0) begin
       fail("no A-line was measured");
     end else begin
@@ -1720,10 +1730,11 @@
     u_check.curve = curve;
   endtask
 
-  // Compare ROLLOFF_CURVE with a curve, 0 for the reset value
+  // Compare ROLLOFF_CURVE with a curve of the case files or the reset value
   task automatic check_curve(int curve, string where);
     for (int s = 0; s < 16; s++) begin
-      expect_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), curve == 0 ? 32'h0 : rolloff_curves[16 * (curve - 1) + s],
+      expect_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s),
+                 curve == ROLLOFF_RESET_CURVE ? CURVE_RESET : rolloff_curves[16 * (curve - 1) + s],
                  $sformatf("ROLLOFF_CURVE[%0d] %s", s, where));
     end
   endtask
@@ -1799,7 +1810,7 @@
 
     // Give every bit of every curve register both values, no two registers alike
     progress("curve registers and ROLLOFF_ENABLE");
-    check_curve(0, "after power-up");
+    check_curve(ROLLOFF_RESET_CURVE, "after power-up");
     for (int pass = 0; pass < 2; pass++) begin
       for (int s = 0; s < 16; s++) begin
         value = 32'h9E37_79B9 * (s + 1);
@@ -1981,7 +1992,7 @@
     u_check.announced.delete();
     wait_quiet();
     expect_reg(ADDR_CTRL, 32'h0, "CTRL after a core reset");
-    check_curve(0, "after a core reset");
+    check_curve(ROLLOFF_RESET_CURVE, "after a core reset");
 
     // Reload the curve and check one more A-line
     load_curve(1);
@@ -1994,20 +2005,79 @@
     check_counters("after the roll-off run");
   endtask
 
+  // unity_reset: curve registers and ID after a core reset, A-lines with the
+  // roll-off on and no curve loaded, then a loaded curve, on the final drop
+  // after ECO 1
+
+  task automatic send_unity_alines(int set);
+    progress($sformatf("set %0d, roll-off on, curve as reset", set));
+    configure(set, 1'b1, 1'b0, 1'b1);
+    for (int a = 0; a < NUM_ALINES + NUM_ROLLOFF_ALINES; a++) begin
+      send(a);
+    end
+    u_stream.idle(1);
+    wait_quiet();
+  endtask
+
+  task automatic run_unity_reset();
+    power_up(4);
+    if (!rolloff_present) begin
+      fail($sformatf("the unity_reset run needs the final drop, ID reads 0x%08h", id_value));
+      return;
+    end
+
+    progress("curve registers and ID after power-up");
+    check_curve(ROLLOFF_RESET_CURVE, "after power-up");
+    expect_reg(ADDR_ID, ID_FINAL, "ID after power-up");
+    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS after power-up");
+
+    load_pages(0, 0);
+    load_pages(1, 1);
+    send_unity_alines(0);
+    send_unity_alines(1);
+
+    // Load curve 1 over the reset value
+    progress("curve 1 loaded over the reset value");
+    configure(0, 1'b1);
+    load_curve(1);
+    configure(0, 1'b1, 1'b0, 1'b1);
+    for (int a = 0; a < NUM_ALINES + NUM_ROLLOFF_ALINES; a++) begin
+      send(a);
+    end
+    u_stream.idle(1);
+    wait_quiet();
+
+    // Reset the core alone, which keeps the tables
+    progress("core reset alone with curve 1 loaded and the roll-off on");
+    @(negedge clk);
+    #1.7;
+    reset_pulse(0);
+    u_check.core_reset();
+    expect_reg(ADDR_ID, ID_FINAL, "ID after a core reset alone");
+    expect_reg(ADDR_CTRL, 32'h0, "CTRL after a core reset alone");
+    check_curve(ROLLOFF_RESET_CURVE, "after a core reset alone");
+    send_unity_alines(1);
+    send_unity_alines(0);
+    configure(0, 1'b1);
+    check_counters("after the unity runs");
+  endtask
+
   // Run selection
 
   initial begin
     real watchdog_ns;
+    string names[$];
+    int first;
     $timeformat(-9, 1, " ns", 0);
-    $readmemh("tests/cases/win_table.hex", win_table);
-    $readmemh("tests/cases/phase0_table.hex", phase0_table);
-    $readmemh("tests/cases/phase1_table.hex", phase1_table);
-    $readmemh("tests/cases/cal_final.hex", cal_final);
-    $readmemh("tests/cases/limit_win_table.hex", limit_win_table);
-    $readmemh("tests/cases/limit_phase0_table.hex", limit_phase0_table);
-    $readmemh("tests/cases/limit_phase1_table.hex", limit_phase1_table);
-    $readmemh("tests/cases/limit_final.hex", limit_final);
-    $readmemh("tests/cases/rolloff_curves.hex", rolloff_curves);
+    $readmemh({`CASES_DIR, "/win_table.hex"}, win_table);
+    $readmemh({`CASES_DIR, "/phase0_table.hex"}, phase0_table);
+    $readmemh({`CASES_DIR, "/phase1_table.hex"}, phase1_table);
+    $readmemh({`CASES_DIR, "/cal_final.hex"}, cal_final);
+    $readmemh({`CASES_DIR, "/limit_win_table.hex"}, limit_win_table);
+    $readmemh({`CASES_DIR, "/limit_phase0_table.hex"}, limit_phase0_table);
+    $readmemh({`CASES_DIR, "/limit_phase1_table.hex"}, limit_phase1_table);
+    $readmemh({`CASES_DIR, "/limit_final.hex"}, limit_final);
+    $readmemh({`CASES_DIR, "/rolloff_curves.hex"}, rolloff_curves);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("part=%d", part));
@@ -2022,21 +2092,40 @@
       fail($sformatf("testbench: the case files give latency %0d, the specification %0d", LATENCY, SPEC_LATENCY));
     end
     progress($sformatf("clk %0.3f ns, reg_clk %0.3f ns, seed %0d", clk_period, reg_period, seed));
-    case (test_name)
-      "workload":    run_workload();
-      "calibration": run_calibration();
-      "gaps":        run_gaps();
-      "holes":       run_holes();
-      "settings":    run_settings();
-      "fold":        run_fold();
-      "tables":      run_tables();
-      "resets":      run_resets();
-      "regs":        run_regs();
-      "enable":      run_enable();
-      "limits":      run_limits();
-      "rolloff":     run_rolloff();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Run a comma-separated list of tests in turn, each from its own power-up.
+    // Sign-off takes twelve runs at most, so short tests may share one.
+    first = 0;
+    for (int c = 0; c <= test_name.len(); c++) begin
+      if (c == test_name.len() || test_name[c] == ",") begin
+        names.push_back(test_name.substr(first, c - 1));
+        first = c + 1;
+      end
+    end
+    foreach (names[n]) begin
+      // Let the last reg_ack fall before the next power-up asserts reg_rst_n
+      if (n > 0) begin
+        repeat (2) @(negedge reg_clk);
+      end
+      test_name = names[n];
+      case (test_name)
+        "workload":    run_workload();
+        "calibration": run_calibration();
+        "gaps":        run_gaps();
+        "holes":       run_holes();
+        "settings":    run_settings();
+        "fold":        run_fold();
+        "tables":      run_tables();
+        "resets":      run_resets();
+        "regs":        run_regs();
+        "enable":      run_enable();
+        "limits":      run_limits();
+        "rolloff":     run_rolloff();
+        "unity_reset": run_unity_reset();
+        default:       fail($sformatf("unknown test %s", test_name));
+      endcase
+      finish_part();
+    end
     finish_run();
   end
 
--- a/tb/coypu_tb_pkg.sv
+++ b/tb/coypu_tb_pkg.sv
@@ -45,8 +45,13 @@
   localparam int TABLE_PHASE1 = 2;
   localparam int TABLE_NONE   = 3;
 
-  // ID of the base revision, bit 0 is set in the final drop
-  localparam logic [31:0] ID_BASE = 32'h434F_4400;
+  // ID of the base revision and of the final drop after ECO 1, in which bit 0
+  // shows the roll-off and bit 1 a curve that resets to unity gain
+  localparam logic [31:0] ID_BASE  = 32'h434F_4400;
+  localparam logic [31:0] ID_FINAL = 32'h434F_4403;
+
+  // ROLLOFF_CURVE[s] after a core reset: BASE = 16384 (1.0), SLOPE = 0
+  localparam logic [31:0] CURVE_RESET = 32'h0000_4000;
 
   // Stream figures
   localparam int SPEC_LATENCY = 302;
--- a/tb/output_checker.sv
+++ b/tb/output_checker.sv
@@ -1,5 +1,11 @@
 // Framing model and output checker
 
+// Case files: headers from the include path, hex files from CASES_DIR, by
+// default tests/cases of the folder that the bench runs in
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
 module output_checker
   import coypu_tb_pkg::*;
 (
@@ -14,9 +20,9 @@
   input  logic [63:0] out_q
 );
 
-`include "tests/cases/cases.svh"
-`include "tests/cases/limits.svh"
-`include "tests/cases/rolloff.svh"
+`include "cases.svh"
+`include "limits.svh"
+`include "rolloff.svh"
 
   typedef struct {
     longint cycle;
@@ -32,10 +38,10 @@
   logic [127:0] rolloff_expected [NUM_ROLLOFF_CASES * 128];
 
   initial begin
-    $readmemh("tests/cases/expected_out.hex", expected);
-    $readmemh("tests/cases/limit_expected.hex", limit_expected);
-    $readmemh("tests/cases/cal_expected.hex", cal_expected);
-    $readmemh("tests/cases/rolloff_expected.hex", rolloff_expected);
+    $readmemh({`CASES_DIR, "/expected_out.hex"}, expected);
+    $readmemh({`CASES_DIR, "/limit_expected.hex"}, limit_expected);
+    $readmemh({`CASES_DIR, "/cal_expected.hex"}, cal_expected);
+    $readmemh({`CASES_DIR, "/rolloff_expected.hex"}, rolloff_expected);
   end
 
   // Number of the cycle now on the pins
@@ -50,8 +56,8 @@
   logic   rolloff_on = 1'b0;
   logic   next_rolloff = 1'b0;
 
-  // Curve of the case files in ROLLOFF_CURVE, 0 for none
-  int     curve = 0;
+  // Curve of the case files in ROLLOFF_CURVE, ROLLOFF_RESET_CURVE after a core reset
+  int     curve = ROLLOFF_RESET_CURVE;
 
   // Accepted starts of A-lines with the roll-off on, and of those accepted
   // while ROLLOFF_ENABLE was being written
@@ -128,7 +134,7 @@
     set_changing = 1'b0;
     rolloff_on = 1'b0;
     next_rolloff = 1'b0;
-    curve = 0;
+    curve = ROLLOFF_RESET_CURVE;
     rolloff_starts.delete();
     rolloff_maybe_starts.delete();
     beats_left = 0;
@@ -282,6 +288,9 @@
       if (ROLLOFF_CASE_CURVE[c] == 0) begin
         return $sformatf("roll-off case %0d (A-line %0d, set %0d, roll-off off)", c, ROLLOFF_CASE_ALINE[c], ROLLOFF_CASE_SET[c]);
       end
+      if (ROLLOFF_CASE_CURVE[c] == ROLLOFF_RESET_CURVE) begin
+        return $sformatf("roll-off case %0d (A-line %0d, set %0d, curve as reset)", c, ROLLOFF_CASE_ALINE[c], ROLLOFF_CASE_SET[c]);
+      end
       return $sformatf("roll-off case %0d (A-line %0d, set %0d, curve %0d)", c, ROLLOFF_CASE_ALINE[c], ROLLOFF_CASE_SET[c],
                        ROLLOFF_CASE_CURVE[c]);
     end
--- a/tb/stream_source.sv
+++ b/tb/stream_source.sv
@@ -1,5 +1,11 @@
 // Sample stream driver
 
+// Case files: headers from the include path, hex files from CASES_DIR, by
+// default tests/cases of the folder that the bench runs in
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
 module stream_source (
   input  logic        clk,
   output logic        in_valid,
@@ -8,9 +14,9 @@
   output logic [47:0] in_q
 );
 
-`include "tests/cases/cases.svh"
-`include "tests/cases/limits.svh"
-`include "tests/cases/rolloff.svh"
+`include "cases.svh"
+`include "limits.svh"
+`include "rolloff.svh"
 
   logic [95:0] alines [NUM_ALINES * 128];
   logic [95:0] limit_alines [NUM_LIMIT_ALINES * 128];
@@ -18,10 +24,10 @@
   logic [99:0] cal_stream [NUM_CAL_CYCLES];
 
   initial begin
-    $readmemh("tests/cases/alines_in.hex", alines);
-    $readmemh("tests/cases/limit_alines_in.hex", limit_alines);
-    $readmemh("tests/cases/rolloff_alines_in.hex", rolloff_alines);
-    $readmemh("tests/cases/cal_stream.hex", cal_stream);
+    $readmemh({`CASES_DIR, "/alines_in.hex"}, alines);
+    $readmemh({`CASES_DIR, "/limit_alines_in.hex"}, limit_alines);
+    $readmemh({`CASES_DIR, "/rolloff_alines_in.hex"}, rolloff_alines);
+    $readmemh({`CASES_DIR, "/cal_stream.hex"}, cal_stream);
     in_valid = 1'b0;
     in_start = 1'b0;
     in_i = 48'h0;
