Release 1.2.1 against release 1.2: reference model.

Change request items as in rtl.patch (A: CONTROL and AVG_RESTART; B: response
outputs 0 without rsp_valid). Expectations that change:
  A  CONTROL at 0x0034 reads and writes bit 0, resets to 1 at a core reset and
     keeps its value through an AXI reset; 0x0034 no longer answers SLVERR
  A  the average restarts at an empty queue only while AVG_RESTART is 1, and
     at an underflow always (the old model restarted at every occupancy 0)
  A  a request uses the AVG_RESTART that its loop stage samples, three edges
     after the request is taken
  B  needs no model change: the model already gives 0 on the response outputs
     in a cycle without rsp_valid, and the testbench now checks it every cycle

diff --git a/model/aqm_model_pkg.sv b/model/aqm_model_pkg.sv
index 46851de..b892310 100644
--- a/model/aqm_model_pkg.sv
+++ b/model/aqm_model_pkg.sv
@@ -117,6 +117,9 @@ package aqm_model_pkg;
     int     port_count;
     int     port_alpha;
 
+    // sampled three edges later, by the loop stage
+    bit     avg_restart;
+
     // decision
     bit     admit;
     bit     mark;
@@ -191,6 +194,8 @@ package aqm_model_pkg;
     int          xoff_threshold;
     int          free_register [4];
     int          port_alpha;
+    bit          avg_restart;
+    longint      control_edge;
     int          queue_profile [2][256];
     int          profile_entry [16][3][6];
     int          profile_weight [16];
@@ -231,6 +236,7 @@ package aqm_model_pkg;
     function new(int num_profiles = 16);
       profile_count = num_profiles;
       edge_count  = 0;
+      control_edge = -1;
       sync_known  = 0;
       reset_held  = 1;
       capture     = 0;
@@ -283,6 +289,7 @@ package aqm_model_pkg;
       xoff_threshold       = 0;
       for (int k = 0; k < 4; k++) free_register[k] = 0;
       port_alpha           = 0;
+      avg_restart          = 1;
       for (int i = 0; i < 16; i++) begin
         for (int c = 0; c < 3; c++)
           for (int w = 0; w < 6; w++)
@@ -383,6 +390,11 @@ package aqm_model_pkg;
         mask = 32'hF;
         return 1;
       end
+      if (a == 32'h0034) begin
+        kind = 1;
+        mask = 32'h1;
+        return 1;
+      end
       if (a >= 32'h0100 && a <= 32'h0110) return 1;
       if (a >= 32'h0200 && a <= 32'h047C) return 1;
       if (a == 32'h0500 || a == 32'h0504) return 1;
@@ -422,6 +434,7 @@ package aqm_model_pkg;
         32'h0028: return xoff_config;
         32'h002C: return xoff_hysteresis;
         32'h0030: return port_alpha;
+        32'h0034: return int'(avg_restart);
         32'h0110: return headroom_pool_count;
         32'h0500: return int'(xoff[31:0]);
         32'h0504: return int'(xoff[63:32]);
@@ -450,6 +463,10 @@ package aqm_model_pkg;
         32'h0028: xoff_config          = value;
         32'h002C: xoff_hysteresis      = value;
         32'h0030: port_alpha           = value;
+        32'h0034: begin
+          avg_restart  = value[0];
+          control_edge = edge_count;
+        end
         default: ;
       endcase
       if (a >= 32'h0010 && a <= 32'h001C) pool_size[(a - 32'h0010) >> 2] = value;
@@ -586,12 +603,13 @@ package aqm_model_pkg;
     endfunction
 
     // ========================================================================
-    // Decision, two edges after the request is taken
+    // Decision, three edges after the request is taken
     // ========================================================================
 
     function void decide(int lane, aqm_request request);
       int     raw;
       int     occupancy;
+      bit     restart;
       int     avg;
       int     free;
       bit     mark_event;
@@ -609,7 +627,10 @@ package aqm_model_pkg;
       end else begin
         occupancy = raw;
       end
-      avg = (occupancy == 0) ? 0 : int'(average[lane][q] >> 15);
+
+      // An underflow restarts the average whatever AVG_RESTART holds
+      restart = request.underflow || (raw == 0 && request.avg_restart);
+      avg     = restart ? 0 : int'(average[lane][q] >> 15);
 
       // WRED events
       mark_event = wred_event(avg, request.entry[0], request.entry[1], request.entry[4] & 32'hFFFF,
@@ -669,7 +690,7 @@ package aqm_model_pkg;
       // queue state
       if (request.admit)
         enqueued[lane][q] = (enqueued[lane][q] + request.cells) & COUNT_MASK;
-      if (occupancy == 0) begin
+      if (restart) begin
         average[lane][q] = 0;
       end else begin
         difference       = (longint'(occupancy) << 15) - average[lane][q];
@@ -840,6 +861,9 @@ package aqm_model_pkg;
             if (age == 2) begin
               r.port_count = egress_count[l][r.queue >> 4];
               r.port_alpha = port_alpha;
+            end
+            if (age == 3) begin
+              r.avg_restart = avg_restart;
               decide(l, r);
             end
           end
