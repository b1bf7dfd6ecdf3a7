diff --git a/rtl/sgdma_tile_back.sv b/rtl/sgdma_tile_back.sv
index e88ddfb..ab60131 100644
--- a/rtl/sgdma_tile_back.sv
+++ b/rtl/sgdma_tile_back.sv
@@ -36,8 +36,10 @@ module sgdma_tile_back
   output logic                        back_busy
 );
 
-  // Stamps cover the longest wait of a word while its bank drains one word per hold.
-  localparam int STAMP_BITS = $clog2(QUEUE_AGE_LIMIT + 9 * (QUEUE_DEPTH + 1));
+  // Stamps cover the longest wait of a word while its bank drains one word per hold, and
+  // at least four age limits, which the queues' marks need.
+  localparam int STAMP_BITS = $clog2(QUEUE_AGE_LIMIT + 9 * (QUEUE_DEPTH + 1)) > $clog2(QUEUE_AGE_LIMIT) + 2
+                            ? $clog2(QUEUE_AGE_LIMIT + 9 * (QUEUE_DEPTH + 1)) : $clog2(QUEUE_AGE_LIMIT) + 2;
 
   logic [255:0] read_data;
   logic [31:0][3:0] select_low;
@@ -55,6 +57,7 @@ module sgdma_tile_back
   logic [BANKS-1:0][7:0] bank_collided;
 
   logic [STAMP_BITS-1:0] now;
+  logic mark;
   logic [BANKS-1:0] pop_issue;
   logic [BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] projected;
   logic [BANKS-1:0] credit_pulse;
@@ -101,12 +104,16 @@ module sgdma_tile_back
     lane_data <= crossbar_data;
   end
 
-  // queue timestamps
+  // Queue timestamps, and a mark for the queues' word counts once every QUEUE_AGE_LIMIT
+  // cycles, in the cycles in which the low bits of now are 0. The mark is a register of its
+  // own, since it reaches every queue.
   always_ff @(posedge gated_clk) begin
     if (reset_q) begin
       now <= '0;
+      mark <= 1'b1;
     end else begin
       now <= now + 1'b1;
+      mark <= now[$clog2(QUEUE_AGE_LIMIT)-1:0] == '1;
     end
   end
 
@@ -128,6 +135,7 @@ module sgdma_tile_back
       .test_enable  (test_enable),
       .reset_q      (reset_q),
       .now          (now),
+      .mark         (mark),
       .lane_fixed    (lane_fixed[b]),
       .lane_collided (bank_collided[b]),
       .lane_collided_count (lane_collided_count[b]),
diff --git a/rtl/sgdma_tile_queue.sv b/rtl/sgdma_tile_queue.sv
index 5467ff1..23122cb 100644
--- a/rtl/sgdma_tile_queue.sv
+++ b/rtl/sgdma_tile_queue.sv
@@ -19,6 +19,7 @@ module sgdma_tile_queue
   input  logic                        test_enable,
   input  logic                        reset_q,
   input  logic [STAMP_BITS-1:0]       now,
+  input  logic                        mark,
 
   input  logic                        lane_fixed,
   input  logic [7:0]                  lane_collided,
@@ -87,6 +88,9 @@ module sgdma_tile_queue
   logic [STAMP_BITS-1:0] head_age;
   logic hold_next;
   logic [3:0] hold_gap;
+  logic [COUNT_BITS-1:0] marked_count;
+  logic [COUNT_BITS-1:0] aged_count;
+  logic following_aged;
 
   // collided words of this bank, lowest word first
   always_comb begin
@@ -257,6 +261,26 @@ module sgdma_tile_queue
     end
   end
 
+  // Stamps wrap, so a word that waits longer than the stamps cover reads young when it
+  // becomes the head. A mark comes every QUEUE_AGE_LIMIT cycles, and each queue counts its
+  // words from before the last mark and from before the mark ahead of that one. The
+  // second kind has waited past the limit whatever its stamp says, and any other word has
+  // waited less than two marks, which its stamp still covers.
+  assign following_aged = aged_count > COUNT_BITS'(1);
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      marked_count <= '0;
+      aged_count <= '0;
+    end else if (mark) begin
+      marked_count <= count_left;
+      aged_count <= marked_count - COUNT_BITS'(pop && marked_count != '0);
+    end else begin
+      marked_count <= marked_count - COUNT_BITS'(pop && marked_count != '0);
+      aged_count <= aged_count - COUNT_BITS'(pop && aged_count != '0);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (write_first && count == COUNT_BITS'(pop)) begin
       head_age <= STAMP_BITS'(1);
@@ -265,6 +289,9 @@ module sgdma_tile_queue
     end else if (head_age != '1) begin
       head_age <= head_age + 1'b1;
     end
+    if (pop && following_aged) begin
+      head_age <= '1;
+    end
   end
 
   assign hold_next = count != '0 && !pop && head_age >= STAMP_BITS'(QUEUE_AGE_LIMIT - 1) && hold_gap == '0;
