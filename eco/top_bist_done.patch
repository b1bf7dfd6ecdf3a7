diff --git a/rtl/sgdma_mbist.sv b/rtl/sgdma_mbist.sv
index 07e2147..3e5f843 100644
--- a/rtl/sgdma_mbist.sv
+++ b/rtl/sgdma_mbist.sv
@@ -42,8 +42,10 @@ module sgdma_mbist (
   localparam logic [2:0] ELEMENT_LAST = 3'd5;
 
   // The drain covers the six stages from an operation to the fail flag and then two more
-  // cycles, so that the fault bits settle before busy falls in the status sent to tck.
+  // cycles. The status bits cross to tck one by one, so done and the fault bits are final
+  // two cycles before busy falls, and a capture that reads busy 0 reads the whole result.
   localparam logic [3:0] DRAIN_LAST = 4'd8;
+  localparam logic [3:0] DONE_LAST = DRAIN_LAST - 4'd2;
 
   // request from tck
   logic request_clk;
@@ -135,6 +137,9 @@ module sgdma_mbist (
         end
         DRAIN: begin
           drain_count_q <= drain_count_q + 4'd1;
+          if (drain_count_q == DONE_LAST) begin
+            done_flag_q <= 1'b1;
+          end
           if (drain_count_q == DRAIN_LAST) begin
             state_q <= IDLE;
             hold_q <= 1'b0;
