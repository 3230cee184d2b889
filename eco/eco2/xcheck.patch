--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [7:0] ADDR_CTRL = 8'h04;
   localparam logic [7:0] ADDR_STATUS = 8'h0C;
   localparam logic [31:0] ID_BASE = 32'h434F_4400;
-  localparam logic [31:0] ID_FINAL = 32'h434F_4403;
+  localparam logic [31:0] ID_FINAL = 32'h434F_4407;
 
   // Clocks, resets and test pins
   logic clk = 1'b0;
@@ -229,7 +229,7 @@
         repeat (20) @(posedge reg_clk);
         access(1'b0, ADDR_ID, 32'h0, rdata);
         $display("xcheck: %0.1f ns: ID reads 0x%08h in mid-stream", $realtime, rdata);
-        // Accept the base or the final drop after ECO 1
+        // Accept the base or the speed grade after ECO 2
         if (rdata !== ID_BASE && rdata !== ID_FINAL) begin
           $display("xcheck: ID should read 0x%08h or 0x%08h", ID_BASE, ID_FINAL);
           failures++;
