--- a/rtl/sgdma_tile_back.sv
+++ b/rtl/sgdma_tile_back.sv
@@ -58,6 +58,8 @@
   logic [BANKS-1:0] pop_issue;
   logic [BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] projected;
   logic [BANKS-1:0] credit_pulse;
+  logic [BANKS-1:0] credit_kept;
+  logic [BANKS-1:0] order_equal;
   logic [BANKS-1:0][1:0] write_id;
   logic [BANKS-1:0] queue_busy;
   logic readpipe_busy;
@@ -153,8 +155,10 @@
     .burst_lane_bank   (burst.lane_bank),
     .burst_lane_queued (burst.lane_queued),
     .mem_wr_credit     (mem_wr_credit),
+    .order_equal       (order_equal),
     .pop_issue         (pop_issue),
     .credit_pulse      (credit_pulse),
+    .credit_kept       (credit_kept),
     .projected         (projected),
     .credit_avail      (credit_avail),
     .slot_avail        (slot_avail),
@@ -175,7 +179,8 @@
     .desc_close_id    (desc_close_id),
     .write_valid      (mem_wr_valid),
     .write_id         (write_id),
-    .credit_pulse     (credit_pulse),
+    .credit_pulse     (credit_kept),
+    .order_equal      (order_equal),
     .id_busy          (id_busy),
     .done_valid       (done_valid),
     .done_ready       (done_ready),
--- a/rtl/sgdma_tile_credits.sv
+++ b/rtl/sgdma_tile_credits.sv
@@ -6,7 +6,7 @@
 // collided words to the projected counts. Every bank that the burst leaves free gets
 // a pop bit when its projected count is above zero and a credit is left, and the pop
 // takes that credit at once. Credit pulses come back through the port register and are
-// counted the cycle after.
+// counted the cycle after, unless no write of that bank is waiting for its credit.
 module sgdma_tile_credits
   import sgdma_pkg::*;
 (
@@ -19,9 +19,11 @@
   input  logic [7:0]            burst_lane_queued,
 
   input  logic [BANKS-1:0]      mem_wr_credit,
+  input  logic [BANKS-1:0]      order_equal,
 
   output logic [BANKS-1:0]      pop_issue,
   output logic [BANKS-1:0]      credit_pulse,
+  output logic [BANKS-1:0]      credit_kept,
   output logic [BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] projected,
 
   output logic [BANKS-1:0]      credit_avail,
@@ -46,6 +48,7 @@
   logic [BANKS-1:0][1:0] shown_next;
   logic [BANKS-1:0] avail_next;
   logic [BANKS-1:0] owed;
+  logic [BANKS-1:0] ring_empty;
 
   // reservations of the burst in its issue cycle
   always_comb begin
@@ -73,6 +76,17 @@
     end
   end
 
+  // Stray credits. A pulse is kept only while a write of its bank has left the tile
+  // without its credit back. The write-order ring is empty when its pointers are equal and
+  // the count is not 0, since the credits reserved and not yet written stay far below 24
+  // and equal pointers with a count of 0 therefore mean a full ring.
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      ring_empty[b] = order_equal[b] && credits[b] != '0;
+      credit_kept[b] = credit_pulse[b] && !ring_empty[b];
+    end
+  end
+
   // Pops and credits. A bank takes at most one credit a cycle, for its first word or for
   // a pop, never both. The burst decode arrives late, so the pop is formed for a free
   // bank from registers alone and then masked.
@@ -81,7 +95,7 @@
       pop_free[b] = projected[b] != '0 && credit_avail[b];
       pop_issue[b] = pop_free[b] && !issue_first[b];
       take[b] = issue_first[b] || pop_free[b];
-      credits_returned[b] = credits[b] + CREDIT_BITS'(credit_pulse[b]);
+      credits_returned[b] = credits[b] + CREDIT_BITS'(credit_kept[b]);
       credits_next[b] = take[b] ? credits_returned[b] - CREDIT_BITS'(1) : credits_returned[b];
       avail_next[b] = take[b] ? credits_returned[b] >= CREDIT_BITS'(2) : credits_returned[b] != '0;
       owed[b] = credits[b] != CREDIT_BITS'(WRITE_CREDITS);
--- a/rtl/sgdma_tile_retire.sv
+++ b/rtl/sgdma_tile_retire.sv
@@ -1,9 +1,9 @@
 // Descriptor retirement and the completion handshake
 //
 // Each bank keeps the descriptor ID of every write in the order the writes left the
-// tile, and retires the oldest one on each credit pulse, since the memory returns a
-// bank's credits in write order. Each ID counts its words issued and not yet
-// retired. The next ID in dispatch order completes once it is closed and its count
+// tile, and retires the oldest one on each credit pulse that the ledger keeps, since
+// the memory returns a bank's credits in write order. Each ID counts its words issued
+// and not yet retired. The next ID in dispatch order completes once it is closed and its count
 // is zero, and moves into the output register, which with its handshake runs on the
 // free clock. The ID stays busy until the top has taken its completion.
 module sgdma_tile_retire
@@ -26,6 +26,7 @@
   input  logic [BANKS-1:0]       write_valid,
   input  logic [BANKS-1:0][1:0]  write_id,
   input  logic [BANKS-1:0]       credit_pulse,
+  output logic [BANKS-1:0]       order_equal,
 
   output logic [DESC_IDS-1:0]    id_busy,
   output logic                   done_valid,
@@ -73,6 +74,12 @@
     end
   end
 
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      order_equal[b] = order_read[b] == order_write[b];
+    end
+  end
+
   always_comb begin
     oldest_id = '0;
     for (int b = 0; b < BANKS; b++) begin
