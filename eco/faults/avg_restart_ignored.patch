deliberate test bug: an empty queue restarts its average whatever AVG_RESTART holds
(Louise-AQM Interface, section 3.1, step 2, keeps the stored average while AVG_RESTART is 0)

--- a/build/louise_aqm_eco/src/rtl/aqm_queue_state.sv
+++ b/build/louise_aqm_eco/src/rtl/aqm_queue_state.sv
@@ -216,7 +216,7 @@
   // reaches every request whose loop stage follows its execution edge.
   // An empty queue left unrestarted takes the queue test from the compare
   // with the check-stage sum, which gives the result of the test at zero.
-  assign restart = underflow | (empty & avg_restart);
+  assign restart = underflow | empty;
 
   assign queue_over_no_borrow = $signed({2'b00, count}) > check_queue_sum;
   assign queue_over_borrow    = $signed({2'b01, count}) > check_queue_sum;
