diff --git a/rtl/sgdma_completion.sv b/rtl/sgdma_completion.sv
index 75eab80..535d01d 100644
--- a/rtl/sgdma_completion.sv
+++ b/rtl/sgdma_completion.sv
@@ -110,7 +110,6 @@ module sgdma_completion
     end
   end
 
-  assign done_taken = landing_valid;
 
   // two places per tile at the arbiter
   // The head is what the arbiter sees. A completion that lands while the head is held
@@ -152,6 +151,10 @@ module sgdma_completion
   assign fire = |head_valid & ~hold & (in_flight < 3'(IN_FLIGHT_LIMIT));
   assign taken = pick & {TILES{fire}};
 
+  // Dispatch counts a descriptor as open until the arbiter takes its completion, since a
+  // fence and STATUS wait for that and not for the landing.
+  assign done_taken = taken;
+
   always_comb begin
     chosen = '0;
     for (int tile = 0; tile < TILES; tile++) begin
@@ -259,8 +262,8 @@ module sgdma_completion
   end
 
   // idle, a cycle late
-  // Dispatch counts a completion as open for two more cycles after it lands, and by then
-  // it shows in idle_now, so the late flag never hides one.
+  // Dispatch counts a completion as open until two cycles after the arbiter takes it, and
+  // by then it shows in idle_now, so the late flag never hides one.
   assign idle_now = ~|landing_valid & ~|head_valid & ~increment_valid & ~record_valid & fifo_count == '0
                   & ~sem_valid;
 
