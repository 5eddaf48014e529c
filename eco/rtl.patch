Release 1.2.1 against release 1.2: register file, lanes and loop stage.

Change request of release 1.2.1, as the Louise-AQM Specification (sections 1.1
and 5.1) and the Louise-AQM Interface (sections 3.1, 3.5, 4.2 and 5) give it:
  A. CONTROL at 0x0034, bit 0 AVG_RESTART, reset value 1. An empty queue
     restarts its average only while AVG_RESTART is 1; an underflow always
     restarts it. The loop stage reads the bit without a copy.
  B. Every response output other than rsp_valid is 0 while rsp_valid is 0,
     after any core reset that gives at least one reset edge.

  aqm_regs.sv          A  hit_control (word 0x00D), the register, its write,
                          read-back and decode as a mapped configuration word
  aqm_shared.sv        A  avg_restart passed to the lanes
  louise_aqm.sv        A  avg_restart wired from the shared part to both lanes
  aqm_lane.sv          A  avg_restart into the loop stage
                       B  rsp_mark and rsp_hdrm taken only with loop_valid
  aqm_queue_state.sv   A  restart = underflow | (empty & avg_restart) replaces
                          the occupancy test in every loop-stage select

diff --git a/rtl/aqm_lane.sv b/rtl/aqm_lane.sv
index d1aede0..ddf6de3 100644
--- a/rtl/aqm_lane.sv
+++ b/rtl/aqm_lane.sv
@@ -45,6 +45,7 @@ module aqm_lane
   input  logic [NUM_GROUPS-1:0]                         hdrm_ok,
   input  logic                                          hpool_ok,
   input  logic [3:0]                                    port_alpha,
+  input  logic                                          avg_restart,
 
   // profile table
   output logic [3:0]                                    prof_index,
@@ -449,6 +450,7 @@ module aqm_lane
     .port_fail           (port_fail),
     .pool_fail           (pool_fail),
     .illegal             (illegal),
+    .avg_restart         (avg_restart),
     .loop_valid          (loop_valid),
     .loop_queue          (loop_queue),
     .loop_count          (loop_count),
@@ -500,8 +502,8 @@ module aqm_lane
     end else begin
       rsp_valid       <= loop_valid;
       rsp_admit       <= loop_admit;
-      rsp_mark        <= loop_mark;
-      rsp_hdrm        <= loop_hdrm;
+      rsp_mark        <= loop_valid & loop_mark;
+      rsp_hdrm        <= loop_valid & loop_hdrm;
       rsp_pool        <= loop_valid ? loop_pool : 2'd0;
       rsp_reason      <= loop_valid ? loop_reason : 3'd0;
       enq_lossless    <= loop_lossless;
diff --git a/rtl/aqm_queue_state.sv b/rtl/aqm_queue_state.sv
index 99bf326..dc80df5 100644
--- a/rtl/aqm_queue_state.sv
+++ b/rtl/aqm_queue_state.sv
@@ -39,6 +39,9 @@ module aqm_queue_state
   input  logic        pool_fail,
   input  logic        illegal,
 
+  // configuration, read by the loop stage
+  input  logic        avg_restart,
+
   // loop register, after edge t+4
   output logic        loop_valid,
   output logic [7:0]  loop_queue,
@@ -197,7 +200,7 @@ module aqm_queue_state
   logic empty;
   logic low_greater;
   logic underflow;
-  logic occupancy_zero;
+  logic restart;
   logic queue_over_no_borrow;
   logic queue_over_borrow;
   logic queue_fail;
@@ -209,13 +212,17 @@ module aqm_queue_state
   assign underflow = borrow ? (!check_dequeue[16] | count[16] | low_greater)
                             : (count[16] & !check_dequeue[16] & low_greater);
 
-  assign occupancy_zero = empty | underflow;
+  // AVG_RESTART is taken from the register file without a copy, so a write
+  // reaches every request whose loop stage follows its execution edge.
+  // An empty queue left unrestarted takes the queue test from the compare
+  // with the check-stage sum, which gives the result of the test at zero.
+  assign restart = underflow | (empty & avg_restart);
 
   assign queue_over_no_borrow = $signed({2'b00, count}) > check_queue_sum;
   assign queue_over_borrow    = $signed({2'b01, count}) > check_queue_sum;
 
-  assign queue_fail = occupancy_zero ? check_queue_fail_at_zero
-                                     : (borrow ? queue_over_borrow : queue_over_no_borrow);
+  assign queue_fail = restart ? check_queue_fail_at_zero
+                              : (borrow ? queue_over_borrow : queue_over_no_borrow);
 
   // WRED events
   logic [16:0] average_integer;
@@ -224,12 +231,12 @@ module aqm_queue_state
 
   assign average_integer = average[AVERAGE_WIDTH-1:AVERAGE_FRACTION];
 
-  assign mark_event = occupancy_zero ? check_mark_at_zero
-                                     : ((average_integer >= check_mark_max)
-                                        | (check_mark_random & ({1'b0, average_integer} > check_mark_threshold)));
-  assign drop_event = occupancy_zero ? check_drop_at_zero
-                                     : ((average_integer >= check_drop_max)
-                                        | (check_drop_random & ({1'b0, average_integer} > check_drop_threshold)));
+  assign mark_event = restart ? check_mark_at_zero
+                              : ((average_integer >= check_mark_max)
+                                 | (check_mark_random & ({1'b0, average_integer} > check_mark_threshold)));
+  assign drop_event = restart ? check_drop_at_zero
+                              : ((average_integer >= check_drop_max)
+                                 | (check_drop_random & ({1'b0, average_integer} > check_drop_threshold)));
 
   // Decision
   logic       admit;
@@ -281,7 +288,7 @@ module aqm_queue_state
   assign occupancy_shifted = {15'd0, raw} << ~check_weight;
   assign average_low_zero  = (average[14:0] & check_low_mask) == '0;
   assign average_sum       = average + ~average_shifted + occupancy_shifted + {31'd0, average_low_zero};
-  assign average_next      = occupancy_zero ? '0 : average_sum;
+  assign average_next      = restart ? '0 : average_sum;
 
   // ==========================================================================
   // Loop register and history
diff --git a/rtl/aqm_regs.sv b/rtl/aqm_regs.sv
index f26b14c..72386ea 100644
--- a/rtl/aqm_regs.sv
+++ b/rtl/aqm_regs.sv
@@ -28,6 +28,7 @@ module aqm_regs #(
   output logic [1:0]        xoff_pool,
   output logic [16:0]       xoff_hysteresis,
   output logic [3:0]        port_alpha,
+  output logic              avg_restart,
 
   // counters and state for read-back
   input  logic [3:0][16:0]  pool_usage,
@@ -113,6 +114,7 @@ module aqm_regs #(
   logic hit_xoff_config;
   logic hit_hysteresis;
   logic hit_port_alpha;
+  logic hit_control;
   logic hit_pool_usage;
   logic hit_hdrm_pool_usage;
   logic hit_ingress;
@@ -138,6 +140,7 @@ module aqm_regs #(
     hit_xoff_config     = word_addr == 14'h00A;
     hit_hysteresis      = word_addr == 14'h00B;
     hit_port_alpha      = word_addr == 14'h00C;
+    hit_control         = word_addr == 14'h00D;
     hit_pool_usage      = word_addr[13:2] == 12'h010;
     hit_hdrm_pool_usage = word_addr == 14'h044;
     hit_ingress         = word_addr[13:7] == 7'h01;
@@ -148,7 +151,7 @@ module aqm_regs #(
                           & ((word_addr[4:3] == 2'd3) ? (word_addr[2:0] == 3'd0) : (word_addr[2:0] < 3'd6));
 
     hit_config    = hit_pool_size | hit_hdrm_pool_size | hit_group_limit | hit_xoff_config
-                    | hit_hysteresis | hit_port_alpha;
+                    | hit_hysteresis | hit_port_alpha | hit_control;
     hit_read_only = hit_id | hit_params | hit_status | hit_pool_usage | hit_hdrm_pool_usage
                     | hit_ingress | hit_port_count | hit_xoff;
     mapped        = hit_config | hit_read_only | hit_errors | hit_queue_profile | hit_profile;
@@ -180,6 +183,8 @@ module aqm_regs #(
       write_word = {15'd0, xoff_hysteresis};
     end else if (hit_port_alpha) begin
       write_word = {28'd0, port_alpha};
+    end else if (hit_control) begin
+      write_word = {31'd0, avg_restart};
     end
     write_word = merge_bytes(write_word, issue_data, issue_strobe);
   end
@@ -193,6 +198,7 @@ module aqm_regs #(
       xoff_pool        <= '0;
       xoff_hysteresis  <= '0;
       port_alpha       <= '0;
+      avg_restart      <= 1'b1;
     end else if (write_ok) begin
       if (hit_pool_size) begin
         pool_size[word_addr[1:0]] <= write_word[16:0];
@@ -213,6 +219,9 @@ module aqm_regs #(
       if (hit_port_alpha) begin
         port_alpha <= write_word[3:0];
       end
+      if (hit_control) begin
+        avg_restart <= write_word[0];
+      end
     end
   end
 
@@ -284,7 +293,8 @@ module aqm_regs #(
                  | ({32{hit_group_limit}} & {15'd0, hdrm_group_limit})
                  | ({32{hit_xoff_config}} & {26'd0, xoff_pool, xoff_alpha})
                  | ({32{hit_hysteresis}} & {15'd0, xoff_hysteresis})
-                 | ({32{hit_port_alpha}} & {28'd0, port_alpha});
+                 | ({32{hit_port_alpha}} & {28'd0, port_alpha})
+                 | ({32{hit_control}} & {31'd0, avg_restart});
 
     read_value = config_value
                | ({32{hit_id}} & ID_VALUE)
diff --git a/rtl/aqm_shared.sv b/rtl/aqm_shared.sv
index df6e7f5..ca82275 100644
--- a/rtl/aqm_shared.sv
+++ b/rtl/aqm_shared.sv
@@ -41,6 +41,7 @@ module aqm_shared #(
   output logic [63:0]       hdrm_ok,
   output logic              hpool_ok,
   output logic [3:0]        port_alpha,
+  output logic              avg_restart,
   output logic [7:0]        qprof_addr,
   output logic [3:0]        qprof_wdata,
   output logic [7:0]        qprof_raddr,
@@ -309,6 +310,7 @@ module aqm_shared #(
     .xoff_pool           (xoff_pool),
     .xoff_hysteresis     (xoff_hysteresis),
     .port_alpha          (port_alpha),
+    .avg_restart         (avg_restart),
     .pool_usage          (pool_usage),
     .hdrm_pool_usage     (hdrm_pool_usage),
     .ingress_shared      (ingress_shared),
diff --git a/rtl/louise_aqm.sv b/rtl/louise_aqm.sv
index eff87f6..fa0b5de 100644
--- a/rtl/louise_aqm.sv
+++ b/rtl/louise_aqm.sv
@@ -98,6 +98,7 @@ module louise_aqm #(
   logic [63:0]       hdrm_ok;
   logic              hpool_ok;
   logic [3:0]        port_alpha;
+  logic              avg_restart;
   logic [7:0]        qprof_addr;
   logic [3:0]        qprof_wdata;
   logic [7:0]        qprof_raddr;
@@ -196,6 +197,7 @@ module louise_aqm #(
     .hdrm_ok         (hdrm_ok),
     .hpool_ok        (hpool_ok),
     .port_alpha      (port_alpha),
+    .avg_restart     (avg_restart),
     .prof_index      (prof_index_a),
     .prof_color      (prof_color_a),
     .prof_entry      (prof_entry_a),
@@ -259,6 +261,7 @@ module louise_aqm #(
     .hdrm_ok         (hdrm_ok),
     .hpool_ok        (hpool_ok),
     .port_alpha      (port_alpha),
+    .avg_restart     (avg_restart),
     .prof_index      (prof_index_b),
     .prof_color      (prof_color_b),
     .prof_entry      (prof_entry_b),
@@ -322,6 +325,7 @@ module louise_aqm #(
     .hdrm_ok           (hdrm_ok),
     .hpool_ok          (hpool_ok),
     .port_alpha        (port_alpha),
+    .avg_restart       (avg_restart),
     .qprof_addr        (qprof_addr),
     .qprof_wdata       (qprof_wdata),
     .qprof_raddr       (qprof_raddr),
