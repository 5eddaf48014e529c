Release 1.2.1 against release 1.2: testbench and its notes.

Change request items as in rtl.patch (A: CONTROL and AVG_RESTART; B: response
outputs 0 without rsp_valid). The sign-off allows twelve runs, so every new
check sits inside an existing run. Expectations that change or are added:
  A  config: the SLVERR probes of the unmapped address move from 0x0034, now
     CONTROL, to 0x0038; CONTROL reads and writes bit 0 only, under strobes
     and low address bits, resets to 1 at a core reset and holds through an
     AXI reset
  A  ordering: four CONTROL writes under full traffic on both lanes, each
     in its own window of single-use probe queues, check the first request
     that uses the new bit (taken at edge t, write executed up to t + 3)
  A  fields: drained queues with a high average at AVG_RESTART 0 and 1, and
     underflows at both values
  B  every run: from the first reset edge on, each response output other
     than rsp_valid is 0 in every cycle in which rsp_valid is 0
  B  core_reset: resets of one and two reset edges under marked and headroom
     traffic, swept over the cycles of traffic and of an AXI write

diff --git a/tb/louise_aqm_tb.sv b/tb/louise_aqm_tb.sv
index f40436a..f1f2f1f 100644
--- a/tb/louise_aqm_tb.sv
+++ b/tb/louise_aqm_tb.sv
@@ -43,6 +43,7 @@ package louise_aqm_tb_pkg;
     localparam logic [15:0] A_XOFF_CONFIG      = 16'h0028;
     localparam logic [15:0] A_XOFF_HYSTERESIS  = 16'h002C;
     localparam logic [15:0] A_PORT_ALPHA       = 16'h0030;
+    localparam logic [15:0] A_CONTROL          = 16'h0034;
     localparam logic [15:0] A_POOL_USAGE       = 16'h0100;
     localparam logic [15:0] A_HDRM_POOL_USAGE  = 16'h0110;
     localparam logic [15:0] A_INGRESS_SHARED   = 16'h0200;
@@ -150,6 +151,14 @@ package louise_aqm_tb_pkg;
     int          takes [2];
     int          deqs [2];
 
+    // outcome of the requests to single-use probe queues
+    bit          probe_record;
+    bit          probe_seen [2][256];
+    int          probe_taken [2][256];
+    int          probe_reason [2][256];
+    bit          probe_mark [2][256];
+    bit          probe_lossless [2][256];
+
     // headroom shadow for the XOFF rule
     int          hdrm_shadow [64];
     int          hdrm_before [64];
@@ -292,6 +301,18 @@ package louise_aqm_tb_pkg;
     // Protocol rules checked by the bench itself
     // ========================================================================
 
+    // From the first reset edge on, every response output but rsp_valid is 0
+    // in each cycle without a response, whatever the length of the reset
+    function void check_response_quiet();
+      if (!model.core_known) return;
+      for (int l = 0; l < 2; l++) begin
+        rsp_t r = seen_rsp[l];
+        if (r.valid === 1'b0 && {r.admit, r.mark, r.hdrm, r.pool, r.reason} !== '0)
+          fail($sformatf("lane %s rsp_valid is 0 with admit %b mark %b hdrm %b pool %0d reason %0d", lane_name(l),
+                         r.admit, r.mark, r.hdrm, r.pool, r.reason));
+      end
+    endfunction
+
     function void check_protocol();
       bit lanes_up = (seen_ready[0] === 1'b1) && (seen_ready[1] === 1'b1);
 
@@ -413,6 +434,13 @@ package louise_aqm_tb_pkg;
       if (!q.lossless && (r.hdrm || r.reason == R_HEADROOM)) fail({tag, ": lossy packet charged to headroom"});
       if (int'(p.expect_reason) != NO_EXPECT && int'(r.reason) != int'(p.expect_reason))
         fail({tag, $sformatf(": expected reason %0d, seen %0d", p.expect_reason, r.reason)});
+      if (probe_record && !probe_seen[l][q.queue]) begin
+        probe_seen[l][q.queue]     = 1;
+        probe_taken[l][q.queue]    = int'(p.edge_no);
+        probe_reason[l][q.queue]   = int'(r.reason);
+        probe_mark[l][q.queue]     = r.mark;
+        probe_lossless[l][q.queue] = q.lossless;
+      end
 
       if (r.admit) begin
         deq_t packet = '{valid: 1'b1, queue: q.queue, port: q.port, lossless: q.lossless, pg: q.pg,
@@ -679,6 +707,7 @@ package louise_aqm_tb_pkg;
         fail({"bench: ", model.open_reason});
         finish_fail();
       end
+      check_response_quiet();
       compare_outputs();
       check_protocol();
       check_xoff();
@@ -1614,6 +1643,9 @@ package louise_aqm_tb_pkg;
       empty_queue(qa);
       empty_queue(qd);
       drain_and_check();
+
+      // a CONTROL write under full traffic
+      avg_restart_switch();
     endtask
 
     // ========================================================================
@@ -1632,8 +1664,8 @@ package louise_aqm_tb_pkg;
       expect_read(A_ERRORS, 0);
       expect_write_resp(A_ID, 32'h1234, SLVERR);
       expect_write_resp(A_POOL_USAGE, 32'h1234, SLVERR);
-      expect_write_resp(16'h0034, 32'h1234, SLVERR);
-      expect_read(16'h0034, 0, SLVERR);
+      expect_write_resp(16'h0038, 32'h1234, SLVERR);
+      expect_read(16'h0038, 0, SLVERR);
       expect_read(16'h0508, 0, SLVERR);
       expect_read(A_PROFILE + 16'(PROFILES * 'h80), 0, SLVERR);
       expect_write_resp(A_PROFILE + 16'(PROFILES * 'h80), 32'h5, SLVERR);
@@ -1669,6 +1701,7 @@ package louise_aqm_tb_pkg;
       expect_read(A_QUEUE_PROFILE_B + 16'h03FC, PROFILES - 1);
       wr(A_QUEUE_PROFILE_B + 16'h03FC, 0);
 
+      test_control_register();
       sweep_register_map();
       weight_bursts();
 
@@ -1710,6 +1743,261 @@ package louise_aqm_tb_pkg;
       drain_and_check();
     endtask
 
+    // CONTROL holds AVG_RESTART alone, resets to 1 at a core reset and keeps
+    // its value through an AXI reset
+    task test_control_register();
+      logic [1:0] resp;
+
+      expect_read(A_CONTROL, 1);
+      wr(A_CONTROL, 32'hFFFFFFFE);
+      expect_read(A_CONTROL, 0);
+      wr(A_CONTROL, 32'hFFFFFFFF);
+      expect_read(A_CONTROL, 1);
+
+      // strobes and low address bits
+      axi_write(A_CONTROL, 32'h00000000, resp, 4'b1110);
+      expect_read(A_CONTROL, 1);
+      axi_write(A_CONTROL, 32'hFFFFFF00, resp, 4'b0001);
+      expect_read(A_CONTROL, 0);
+      axi_write(A_CONTROL, 32'hFFFFFFFF, resp, 4'b1110);
+      expect_read(A_CONTROL, 0);
+      axi_write(A_CONTROL | 16'h3, 32'h00000001, resp, 4'b0001);
+      expect_read(A_CONTROL | 16'h2, 1);
+
+      // resets
+      wr(A_CONTROL, 0);
+      axi_reset(1);
+      expect_read(A_CONTROL, 0);
+      core_reset(3);
+      wait_ready();
+      expect_read(A_CONTROL, 1);
+      wr(A_CONTROL, 0);
+      core_reset(1);
+      wait_ready();
+      expect_read(A_CONTROL, 1);
+    endtask
+
+    // ========================================================================
+    // Average restart and AVG_RESTART
+    // ========================================================================
+
+    // Lossless packets of 36 cells to each queue in turn, on both lanes, then
+    // every packet of those queues dequeued, so that each queue is left empty
+    // with the average that its last request left
+    task fill_and_drain(int first, int count, int packets);
+      for (int i = 0; i < packets; i++)
+        for (int q = first; q < first + count; q++) begin
+          for (int l = 0; l < 2; l++) put_req(l, q, 36, R_NONE, 1, 3, 0);
+          tick();
+        end
+      run(LATENCY + 2);
+      for (int q = first; q < first + count; q++) empty_queue(q);
+      run(4);
+    endtask
+
+    // Drained queues with a high average, at each value of AVG_RESTART and
+    // after an underflow. Profile 6 has weight 0 and profile 7 weight 2, and
+    // both drop a green packet from an average of 100 and mark from 60.
+    task avg_restart_drained();
+      logic [31:0] data;
+      logic [1:0]  resp;
+      int          marks_before;
+
+      for (int l = 0; l < 2; l++) manual[l] = 1;
+      for (int k = 0; k < 4; k++) set_pool(k, FULL_SCALE);
+      set_shared(4000, 1000, 0, 1, 0, 0);
+      for (int c = 0; c < 3; c++) begin
+        set_entry(6, c, 'h1FFFF, 60, 'h1FFFF, 100, 0, 0, 0, 0, 0, 0);
+        set_entry(7, c, 'h1FFFF, 60, 'h1FFFF, 100, 0, 0, 0, 0, 0, 0);
+      end
+      set_weight(6, 0);
+      set_weight(7, 2);
+      for (int l = 0; l < 2; l++)
+        for (int q = 8'h60; q < 8'h68; q++) set_queue_profile(l, q, (q < 8'h64) ? 6 : 7);
+      fill_and_drain(8'h60, 8, 12);
+
+      // an underflow restarts the average at either value
+      for (int restart = 0; restart < 2; restart++) begin
+        int q = restart ? 8'h67 : 8'h63;
+        wr(A_CONTROL, restart);
+        wr(A_ERRORS, 'hFF);
+        for (int l = 0; l < 2; l++)
+          deq_drv[l] = '{valid: 1, queue: 8'(q), port: 3, lossless: 0, pg: 0, cells: 36, hdrm: 0, pool: 0};
+        tick();
+        run(2);
+        for (int l = 0; l < 2; l++) put_req(l, q, 1, R_NONE);
+        tick();
+        run(LATENCY + 2);
+        axi_read(A_ERRORS, data, resp);
+        if (data[7:6] != 2'b11) fail($sformatf("ERRORS is 0x%02h after requests to underflowed queues", data));
+      end
+      wr(A_ERRORS, 'hFF);
+
+      // AVG_RESTART at 1: the empty queue restarts at 0
+      wr(A_CONTROL, 1);
+      marks_before = marked;
+      for (int l = 0; l < 2; l++) put_req(l, 8'h60, 1, R_NONE);
+      tick();
+      for (int l = 0; l < 2; l++) put_req(l, 8'h64, 1, R_NONE);
+      tick();
+      for (int l = 0; l < 2; l++) put_req(l, 8'h66, 1, R_NONE, 1, 3, 0);
+      tick();
+      run(LATENCY + 2);
+      if (marked != marks_before) fail($sformatf("%0d packets marked on restarted queues", marked - marks_before));
+
+      // AVG_RESTART at 0: the empty queue is judged by its stored average,
+      // which then falls towards 0 at the weight of the profile
+      wr(A_CONTROL, 0);
+      for (int l = 0; l < 2; l++) put_req(l, 8'h61, 1, R_WRED);
+      tick();
+      for (int l = 0; l < 2; l++) put_req(l, 8'h61, 1, R_NONE);
+      tick();
+      for (int i = 0; i < 8; i++) begin
+        for (int l = 0; l < 2; l++) put_req(l, 8'h65, 1, (i < 4) ? R_WRED : R_NONE);
+        tick();
+      end
+      run(LATENCY + 2);
+      marks_before = marked;
+      for (int l = 0; l < 2; l++) put_req(l, 8'h62, 1, R_NONE, 1, 3, 0);
+      tick();
+      run(LATENCY + 2);
+      if (marked - marks_before != 2)
+        fail($sformatf("%0d of 2 lossless packets marked on empty queues with a stored average", marked - marks_before));
+
+      wr(A_CONTROL, 1);
+      for (int l = 0; l < 2; l++) manual[l] = 0;
+      drain_and_check();
+    endtask
+
+    // Each request goes to its own drained queue with an average of 108, so
+    // that its outcome shows the AVG_RESTART that it used: a lossy packet is
+    // dropped as WRED at 0 and admitted at 1, a lossless one is marked at 0.
+    // Requests taken at edge t use a CONTROL write that executes at t + 3 or
+    // earlier.
+    function void check_switch(int first, int count, bit old_value, bit new_value, int start);
+      longint at     = model.control_edge;
+      bit     old_side = 0;
+      bit     new_side = 0;
+
+      if (at <= start) begin
+        fail("bench: no CONTROL write executed in the probe window");
+        return;
+      end
+      for (int l = 0; l < 2; l++)
+        for (int q = first; q < first + count; q++) begin
+          int t;
+          bit used;
+          int expect_reason;
+          bit expect_mark;
+          if (!probe_seen[l][q]) begin
+            fail($sformatf("lane %s probe of queue %0d has no response", lane_name(l), q));
+            continue;
+          end
+          t    = probe_taken[l][q];
+          used = (t + 3 >= at) ? new_value : old_value;
+          if (t == at - 4) old_side = 1;
+          if (t == at - 3) new_side = 1;
+          expect_reason = (probe_lossless[l][q] || used) ? R_NONE : R_WRED;
+          expect_mark   = probe_lossless[l][q] && !used;
+          if (probe_reason[l][q] != expect_reason || probe_mark[l][q] != expect_mark)
+            fail($sformatf("lane %s request taken at edge %0d, CONTROL written at edge %0d: reason %0d mark %0d, expected AVG_RESTART %0d (reason %0d mark %0d)",
+                           lane_name(l), t, at, probe_reason[l][q], probe_mark[l][q], used, expect_reason,
+                           expect_mark));
+        end
+      if (!old_side || !new_side) fail($sformatf("bench: no probe taken at edges %0d and %0d", at - 4, at - 3));
+    endfunction
+
+    task avg_restart_switch();
+      int probes = 20;
+      int next   = 0;
+      bit value  = 1;
+
+      core_reset(3);
+      wait_ready();
+      for (int l = 0; l < 2; l++) manual[l] = 1;
+      for (int k = 0; k < 4; k++) set_pool(k, FULL_SCALE);
+      set_shared(1000, 100, 0, 1, 0, 0);
+      for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 60, 'h1FFFF, 100, 0, 0, 0, 0, 0, 0);
+
+      // probe queues 0 to 95 at 108 cells, then drained while one-cell
+      // packets build a stock for the dequeue updates
+      for (int i = 0; i < 4 * 96; i++) begin
+        for (int l = 0; l < 2; l++) put_req(l, i % 96, 36, R_NONE, 1, 5, 1);
+        tick();
+      end
+      for (int i = 0; i < 4 * 96; i++) begin
+        for (int l = 0; l < 2; l++) begin
+          if (i < 96) put_req(l, 8'hF0 + i % 16, 1, R_NONE);
+          deq_oldest(l);
+        end
+        tick();
+      end
+      run(4);
+
+      // four writes, each in the middle of its own window of probes
+      probe_record = 1;
+      for (int toggle = 0; toggle < 4; toggle++) begin
+        int first = next;
+        int start = edge_no;
+        bit old_value = value;
+        value = !value;
+        for (int i = 0; i < probes; i++) begin
+          if (i == 4) void'(axi_push(1, A_CONTROL, 32'(value), 4'hF, toggle % 3, (toggle + 1) % 3, 0));
+          for (int l = 0; l < 2; l++) begin
+            put_req(l, next, 1, NO_EXPECT, (i + l) % 2, 5, 1);
+            deq_oldest(l);
+          end
+          next++;
+          tick();
+        end
+        axi_settle();
+        run(LATENCY + 2);
+        check_switch(first, probes, old_value, value, start);
+      end
+      probe_record = 0;
+      drain_and_check();
+    endtask
+
+    // ========================================================================
+    // Core resets shorter than the minimum
+    // ========================================================================
+
+    // One and two reset edges under traffic on both lanes, swept over the
+    // cycles of the traffic and of an AXI write. Every admitted packet is
+    // marked, and every lossless one is charged to headroom, because pool 3
+    // stays at size 0 as the XOFF pool and so holds every group paused.
+    task short_resets();
+      int w;
+      int marks_before;
+      int headroom_before;
+
+      for (int i = 0; i < 16; i++) begin
+        set_pool(0, 60000);
+        set_shared(FULL_SCALE, 4000, 0, 3, 0, 0);
+        for (int c = 0; c < 3; c++) set_entry(0, c, 0, 0, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
+        for (int l = 0; l < 2; l++) begin
+          traffic_realistic(l);
+          p_lossless[l] = 50;
+          p_deq[l] = 60;
+        end
+        marks_before = marked;
+        headroom_before = hdrm_admits;
+        run(30 + i);
+        w = axi_push(1, A_HDRM_GROUP_LIMIT, 3000 + i, 4'hF);
+        run(i % 8);
+        if (marked == marks_before || hdrm_admits == headroom_before)
+          fail($sformatf("short reset %0d: no marked or headroom packet before it", i));
+        core_reset(1 + i % 2);
+        axi_wait(w);
+        wait_ready();
+      end
+
+      config_standard();
+      for (int l = 0; l < 2; l++) traffic_realistic(l);
+      run(200);
+      drain_and_check();
+    endtask
+
     // ========================================================================
     // Test: core reset under traffic, stray dequeues, saturation
     // ========================================================================
@@ -1793,6 +2081,9 @@ package louise_aqm_tb_pkg;
       climb_groups(1, 66000);
       group_borrows(1);
       drain_and_check();
+
+      // one and two reset edges
+      short_resets();
     endtask
 
     // ========================================================================
@@ -2166,6 +2457,9 @@ package louise_aqm_tb_pkg;
       climb_groups(0, 66000);
       group_borrows(0);
       drain_and_check();
+
+      // drained queues with a high average, and underflows
+      avg_restart_drained();
     endtask
 
     // ========================================================================
@@ -2413,6 +2707,8 @@ package louise_aqm_tb_pkg;
         hdrm_sub[g] = 0;
       end
       foreach (occ[l, q]) occ[l][q] = 0;
+      probe_record  = 0;
+      foreach (probe_seen[l, q]) probe_seen[l][q] = 0;
       for (int l = 0; l < 2; l++) begin
         req_drv[l] = '0;
         deq_drv[l] = '0;
diff --git a/tb/notes.rst b/tb/notes.rst
index b399864..0e9943f 100644
--- a/tb/notes.rst
+++ b/tb/notes.rst
@@ -13,8 +13,10 @@ Testbench Notes
 The testbench drives both lanes, their dequeue updates and an AXI4-Lite master, and compares every output of
 the block with the cycle-exact reference model after every edge, from the first reset on. It also checks the
 port rules of the Louise-AQM Interface on its own, so that a rule holds even where the model leaves an output
-open. A run is chosen with ``+test=NAME`` and passes when its last line is ``BENCH PASS``. The sign-off command
-takes the runs from design.json and allows twelve of them.
+open. Among these, every response output other than ``rsp_valid`` must be 0 in each cycle in which
+``rsp_valid`` is 0, on both lanes and from the first reset edge on. A run is chosen with ``+test=NAME`` and
+passes when its last line is ``BENCH PASS``. The sign-off command takes the runs from design.json and allows
+twelve of them.
 
 2. Runs
 =======
@@ -27,12 +29,14 @@ Run                                              Covers
 ``+test=workload``                               A request and a dequeue update on both lanes in every cycle,
                                                  decisions per cycle and latency, activity for power
 ``+test=ordering``                               Back-to-back requests to one queue, dequeue orders A-B-A,
-                                                 A-B-C-A and A-A, enqueue and dequeue at one edge
-``+test=config``                                 Register map sweep, strobes, SLVERR cases, weights, profile,
-                                                 pool and alpha changes under traffic
+                                                 A-B-C-A and A-A, enqueue and dequeue at one edge, writes of
+                                                 ``AVG_RESTART`` under full traffic
+``+test=config``                                 Register map sweep, strobes, SLVERR cases, ``CONTROL``,
+                                                 weights, profile, pool and alpha changes under traffic
 ``+test=core_reset``                             Core reset under traffic, stray dequeues, a pool shrunk below
                                                  its usage, a reset with a full buffer, headroom counts past
-                                                 2^16 and falling across multiples of 128
+                                                 2^16 and falling across multiples of 128, resets of one and
+                                                 two reset edges
 ``+test=axi``                                    Access during and right after a core reset, AXI reset with
                                                  BVALID or RVALID high, mixed colors
 ``+test=resets``, two variants                   Each reset alone and both together at their minimum length,
@@ -40,7 +44,8 @@ Run                                              Covers
 ``+test=fields``                                 Illegal lengths and colors, counters at 0 and full scale, XOFF
                                                  hysteresis and two pauses, average restart and rounding,
                                                  every group and every pool past 2^16, shared counts falling
-                                                 across multiples of 128
+                                                 across multiples of 128, drained queues and underflows at each
+                                                 value of ``AVG_RESTART``
 ``+test=random``, three seeds                    Random configuration, traffic, AXI operations and resets
 ``+test=scan_capture``                           Capture mode, as section 3 describes
 ===============================================  ==============================================================
@@ -48,6 +53,25 @@ Run                                              Covers
 The ``resets`` run without a random start was taken out to make room for ``scan_capture`` within the twelve
 runs. It drove the same reset sequence as the variant with seed 7, which starts from a random state.
 
+With all twelve runs taken, the checks of ``CONTROL`` and of resets shorter than the minimum were added to the
+runs of their subject, after the checks those runs made before, which still run with ``CONTROL`` at its reset
+value. The config run checks ``CONTROL`` and writes it in its register sweep, with no traffic, and a core reset
+follows each. The ordering and fields runs write it only in their last part, which is listed below for each of
+the three runs that gained one.
+
+==================  ==========================================================================================
+Run                 Last part
+==================  ==========================================================================================
+``ordering``        Four writes of ``AVG_RESTART`` amid a request and a dequeue update on both lanes in every
+                    cycle. Each request goes to its own drained queue with an average of 108, so its outcome
+                    shows which value it used, and the bench checks that the new value reaches exactly the
+                    requests taken from three edges before the write's execution edge on.
+``core_reset``      Sixteen resets of one and two reset edges under traffic in which every admitted packet is
+                    marked and every lossless one charged to headroom, swept over the cycles of an AXI write.
+``fields``          Queues drained with a high average at weights 0 and 2: restart at ``AVG_RESTART`` 1, the
+                    stored average and its decay at 0, and an underflow at both values.
+==================  ==========================================================================================
+
 3. Capture Mode
 ===============
 
