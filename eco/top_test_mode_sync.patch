diff --git a/rtl/sgdma_apb_bridge.sv b/rtl/sgdma_apb_bridge.sv
index e61a19f..c902c0f 100644
--- a/rtl/sgdma_apb_bridge.sv
+++ b/rtl/sgdma_apb_bridge.sv
@@ -26,7 +26,7 @@ module sgdma_apb_bridge (
   // register bus, clk
   input  logic        clk,
   input  logic        bridge_reset_clk,
-  input  logic        test_mode,
+  input  logic        test_mode,          // synchronized into clk
   output logic        reg_req,
   output logic        reg_write,
   output logic [11:2] reg_addr,
@@ -123,6 +123,10 @@ module sgdma_apb_bridge (
 
   assign start = request_clk && !busy_q && !acknowledge_q;
 
+  // test_mode forces request_clk to 0, so acknowledge stays up until test_mode has fallen
+  // and the request has really fallen. Dropping it earlier lets the pclk half start the
+  // same access again.
+
   always_ff @(posedge clk) begin
     if (bridge_reset_clk) begin
       busy_q <= 1'b0;
@@ -135,7 +139,7 @@ module sgdma_apb_bridge (
       end else if (busy_q && reg_ack) begin
         busy_q <= 1'b0;
         acknowledge_q <= 1'b1;
-      end else if (acknowledge_q && !request_clk) begin
+      end else if (acknowledge_q && !request_clk && !test_mode) begin
         acknowledge_q <= 1'b0;
       end
     end
diff --git a/rtl/sgdma_mbist.sv b/rtl/sgdma_mbist.sv
index 2f0fe6f..07e2147 100644
--- a/rtl/sgdma_mbist.sv
+++ b/rtl/sgdma_mbist.sv
@@ -9,7 +9,7 @@
 module sgdma_mbist (
   input  logic         clk,
   input  logic         clk_reset,
-  input  logic         test_mode,
+  input  logic         test_mode,          // synchronized into clk
 
   // TAP side
   input  logic         bist_request,
@@ -58,9 +58,10 @@ module sgdma_mbist (
   );
 
   // The reference register loads in every cycle, reset included, so a request level that
-  // was already high at power-up never starts a run.
+  // was already high at power-up never starts a run. It reads 1 while test_mode forces the
+  // request idle, so a request that is still high when test_mode falls starts nothing.
   always_ff @(posedge clk) begin
-    request_previous_q <= request_clk;
+    request_previous_q <= request_clk || test_mode;
   end
 
   assign request_rise = request_clk && !request_previous_q;
diff --git a/rtl/sgdma_reset.sv b/rtl/sgdma_reset.sv
index cf5c147..6e831d9 100644
--- a/rtl/sgdma_reset.sv
+++ b/rtl/sgdma_reset.sv
@@ -10,7 +10,7 @@ module sgdma_reset (
   input  logic pclk,
   input  logic rst_n,
   input  logic presetn,
-  input  logic test_mode,
+  input  logic test_mode,          // synchronized into clk
   output logic clk_reset,
   output logic bridge_reset_clk,
   output logic bridge_reset_pclk
diff --git a/rtl/sgdma_top.sv b/rtl/sgdma_top.sv
index 8c64c85..9962e1d 100644
--- a/rtl/sgdma_top.sv
+++ b/rtl/sgdma_top.sv
@@ -153,13 +153,23 @@ module sgdma_top
   logic [63:0]             log_sram_rdata;
   logic                    regs_busy;
 
+  // test_mode into clk
+  logic test_mode_clk;
+
+  sgdma_sync u_test_mode_clk (
+    .clk       (clk),
+    .d         (test_mode),
+    .force_idle(1'b0),
+    .q         (test_mode_clk)
+  );
+
   // resets
   sgdma_reset u_reset (
     .clk               (clk),
     .pclk              (pclk),
     .rst_n             (rst_n),
     .presetn           (presetn),
-    .test_mode         (test_mode),
+    .test_mode         (test_mode_clk),
     .clk_reset         (clk_reset),
     .bridge_reset_clk  (bridge_reset_clk),
     .bridge_reset_pclk (bridge_reset_pclk)
@@ -185,7 +195,7 @@ module sgdma_top
   sgdma_mbist u_mbist (
     .clk           (clk),
     .clk_reset     (clk_reset),
-    .test_mode     (test_mode),
+    .test_mode     (test_mode_clk),
     .bist_request  (bist_request),
     .bist_status   (bist_status),
     .bist_idle     (bist_idle),
@@ -220,7 +230,7 @@ module sgdma_top
     .pclk              (pclk),
     .bridge_reset_clk  (bridge_reset_clk),
     .bridge_reset_pclk (bridge_reset_pclk),
-    .test_mode         (test_mode),
+    .test_mode         (test_mode_clk),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
     .apb_pwrite        (apb_pwrite),
