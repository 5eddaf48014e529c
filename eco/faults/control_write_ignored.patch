deliberate test bug: a write to CONTROL is answered OKAY and changes nothing
(Louise-AQM Interface, section 4.2, CONTROL is read-write)

--- a/build/louise_aqm_eco/src/rtl/aqm_regs.sv
+++ b/build/louise_aqm_eco/src/rtl/aqm_regs.sv
@@ -219,9 +219,6 @@
       if (hit_port_alpha) begin
         port_alpha <= write_word[3:0];
       end
-      if (hit_control) begin
-        avg_restart <= write_word[0];
-      end
     end
   end
 
