--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -74,7 +74,11 @@
   localparam logic [7:0] ADDR_TABLE_DATA_HI = 8'h30;
   localparam logic [1:0] ADDR_ROLLOFF_CURVE = 2'b01;
 
-  localparam logic [31:0] ID_VALUE = 32'h434F_4400 | 32'(ROLLOFF_PRESENT);
+  // ECO 1 of the final drop: bit 1 of the ID shows that the roll-off curve
+  // resets to unity gain
+  localparam logic [31:0] ID_VALUE = ROLLOFF_PRESENT ? 32'h434F_4403 : 32'h434F_4400;
+  // Each ROLLOFF_CURVE register resets to BASE = 16384 (1.0) and SLOPE = 0
+  localparam logic [31:0] CURVE_RESET = 32'h0000_4000;
   localparam logic [31:0] BUSY_CODE = 32'hBAD0_BAD0;
 
   localparam logic [1:0] TABLE_WINDOW = 2'd0;
@@ -169,7 +173,7 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        rolloff_curve <= '0;
+        rolloff_curve <= {16{CURVE_RESET}};
       end else if (write_access && curve_access) begin
         rolloff_curve[acc_addr[5:2]] <= acc_wdata;
       end
