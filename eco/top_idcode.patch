--- a/rtl/sgdma_pkg.sv
+++ b/rtl/sgdma_pkg.sv
@@ -25,7 +25,7 @@
   localparam int LOG_ENTRIES = 256;
 
   // TAP
-  localparam logic [31:0] IDCODE = 32'h15D4A001;
+  localparam logic [31:0] IDCODE = 32'h25D4A001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
--- a/tb/sgdma_tb_pkg.sv
+++ b/tb/sgdma_tb_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
 
   // TAP
-  localparam logic [31:0] IDCODE_VALUE = 32'h15D4_A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25D4_A001;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
