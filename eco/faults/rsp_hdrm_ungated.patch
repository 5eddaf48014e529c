deliberate test bug: rsp_hdrm takes the decision stage's flag without rsp_valid
(Louise-AQM Interface, section 3.5, rsp_hdrm is 0 while rsp_valid is 0 after one reset edge)

--- a/build/louise_aqm_eco/src/rtl/aqm_lane.sv
+++ b/build/louise_aqm_eco/src/rtl/aqm_lane.sv
@@ -503,7 +503,7 @@
       rsp_valid       <= loop_valid;
       rsp_admit       <= loop_admit;
       rsp_mark        <= loop_valid & loop_mark;
-      rsp_hdrm        <= loop_valid & loop_hdrm;
+      rsp_hdrm        <= loop_hdrm;
       rsp_pool        <= loop_valid ? loop_pool : 2'd0;
       rsp_reason      <= loop_valid ? loop_reason : 3'd0;
       enq_lossless    <= loop_lossless;
