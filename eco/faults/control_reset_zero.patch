deliberate test bug: AVG_RESTART resets to 0
(Louise-AQM Interface, section 4.2, gives CONTROL the reset value 1)

--- a/build/louise_aqm_eco/src/rtl/aqm_regs.sv
+++ b/build/louise_aqm_eco/src/rtl/aqm_regs.sv
@@ -198,7 +198,7 @@
       xoff_pool        <= '0;
       xoff_hysteresis  <= '0;
       port_alpha       <= '0;
-      avg_restart      <= 1'b1;
+      avg_restart      <= 1'b0;
     end else if (write_ok) begin
       if (hit_pool_size) begin
         pool_size[word_addr[1:0]] <= write_word[16:0];
