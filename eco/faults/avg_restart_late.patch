deliberate test bug: the loop stage reads a copy of AVG_RESTART registered one edge after the write
(Louise-AQM Interface, section 5, a write executed at edge t + 3 reaches the request taken at t)

--- a/build/louise_aqm_eco/src/rtl/aqm_lane.sv
+++ b/build/louise_aqm_eco/src/rtl/aqm_lane.sv
@@ -421,6 +421,9 @@
   logic [5:0] loop_cells;
   logic       loop_lossless;
   logic [5:0] loop_group;
+  logic       avg_restart_late;
+
+  always_ff @(posedge clk) avg_restart_late <= avg_restart;
 
   aqm_queue_state u_queue_state (
     .clk                 (clk),
@@ -450,7 +453,7 @@
     .port_fail           (port_fail),
     .pool_fail           (pool_fail),
     .illegal             (illegal),
-    .avg_restart         (avg_restart),
+    .avg_restart         (avg_restart_late),
     .loop_valid          (loop_valid),
     .loop_queue          (loop_queue),
     .loop_count          (loop_count),
