--- a/rtl/coypu_demod.sv
+++ b/rtl/coypu_demod.sv
@@ -63,6 +63,7 @@
   logic             accept;
   logic             hole;
   logic             start_in_aline;
+  logic             start_disabled;
   logic             stray_beat;
 
   logic [IN_W-1:0]  y_i;
@@ -211,7 +212,8 @@
     .accept         (accept),
     .hole           (hole),
     .start_in_aline (start_in_aline),
-    .stray_beat     (stray_beat)
+    .stray_beat     (stray_beat),
+    .start_disabled (start_disabled)
   );
 
   // Data path
@@ -444,6 +446,7 @@
     .hole              (hole),
     .start_in_aline    (start_in_aline),
     .stray_beat        (stray_beat),
+    .start_disabled    (start_disabled),
     .idle              (idle),
     .win_page_in_use   (win_page_in_use),
     .phase_page_in_use (phase_page_in_use),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -36,6 +36,7 @@
   input  logic        hole,
   input  logic        start_in_aline,
   input  logic        stray_beat,
+  input  logic        start_disabled,
 
   // Occupancy
   input  logic        idle,
@@ -75,8 +76,9 @@
   localparam logic [1:0] ADDR_ROLLOFF_CURVE = 2'b01;
 
   // ECO 1 of the final drop: bit 1 of the ID shows that the roll-off curve
-  // resets to unity gain
-  localparam logic [31:0] ID_VALUE = ROLLOFF_PRESENT ? 32'h434F_4403 : 32'h434F_4400;
+  // resets to unity gain. ECO 2 of the speed grade: bit 2 shows that ERROR
+  // has START_DISABLED.
+  localparam logic [31:0] ID_VALUE = ROLLOFF_PRESENT ? 32'h434F_4407 : 32'h434F_4400;
   // Each ROLLOFF_CURVE register resets to BASE = 16384 (1.0) and SLOPE = 0
   localparam logic [31:0] CURVE_RESET = 32'h0000_4000;
   localparam logic [31:0] BUSY_CODE = 32'hBAD0_BAD0;
@@ -105,8 +107,8 @@
   logic        finish_phase;
   logic [31:0] read_mux;
 
-  logic [3:0]  error;
-  logic [3:0]  error_set;
+  logic [4:0]  error;
+  logic [4:0]  error_set;
   logic [15:0] hole_count;
   logic [15:0] start_count;
   logic [31:0] aline_count;
@@ -276,12 +278,14 @@
   assign error_set[1] = hole;
   assign error_set[2] = table_post && !buffer_free;
   assign error_set[3] = stray_beat;
+  // ECO 2: set in the framer's cycle of the start, as bits 0 to 3 are
+  assign error_set[4] = start_disabled;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error <= '0;
     end else if (write_access && select_error) begin
-      error <= (error & ~access_wdata[3:0]) | error_set;
+      error <= (error & ~access_wdata[4:0]) | error_set;
     end else begin
       error <= error | error_set;
     end
@@ -471,7 +475,7 @@
                   | ({32{select_ctrl}} & {27'd0, rolloff_enable, phase_page, win_page, cal_enable, ctrl_enable})
                   | ({32{select_fold}} & {23'd0, fold_offset})
                   | ({32{select_status}} & {25'd0, rolloff_in_use, phase_page_in_use, win_page_in_use, idle, table_busy})
-                  | ({32{select_error}} & {28'd0, error})
+                  | ({32{select_error}} & {27'd0, error})
                   | ({32{select_counts}} & {start_count, hole_count})
                   | ({32{select_aline_count}} & aline_count)
                   | ({32{select_cal}} & {{22{access_coef[9]}}, access_coef})
--- a/rtl/stream_framer.sv
+++ b/rtl/stream_framer.sv
@@ -29,7 +29,9 @@
   output logic                  accept,
   output logic                  hole,
   output logic                  start_in_aline,
-  output logic                  stray_beat
+  output logic                  stray_beat,
+  // ECO 2 of the speed grade: a start while disabled
+  output logic                  start_disabled
 );
 
   logic             in_aline;
@@ -44,6 +46,10 @@
   assign hole = x_frame && !in_valid;
   assign start_in_aline = in_aline && in_start;
   assign stray_beat = !in_aline && enable && in_valid && !in_start;
+  // ECO 2: a start outside an A-line while disabled, whatever in_valid is,
+  // which accept drops. It takes enable from the same cycle as accept, so a
+  // start in the cycle of the write that sets ENABLE is flagged here.
+  assign start_disabled = !in_aline && !enable && in_start;
 
   // Zero holes and beats outside an A-line
   assign x_i = x_sample ? in_i : '0;
