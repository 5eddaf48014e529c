// ============================================================================
// louise_aqm_tb.sv  Self-checking top-level testbench of Louise-AQM
// ============================================================================

`timescale 1ns/1ps

package louise_aqm_tb_pkg;

  import aqm_model_pkg::*;

  class louise_aqm_bench;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int LATENCY      = 6;
    localparam int PROFILES     = louise_aqm_tb_config_pkg::NUM_PROFILES;
    localparam int MAX_OPS      = 8192;
    localparam int FULL_SCALE   = 131071;

    localparam int OKAY         = 0;
    localparam int SLVERR       = 2;

    localparam int R_NONE       = 0;
    localparam int R_WRED       = 1;
    localparam int R_QUEUE      = 2;
    localparam int R_PORT       = 3;
    localparam int R_POOL       = 4;
    localparam int R_HEADROOM   = 5;
    localparam int R_ILLEGAL    = 6;
    localparam int NO_EXPECT    = -1;

    localparam int ID_VALUE     = 32'h4C41514D;

    localparam logic [15:0] A_ID               = 16'h0000;
    localparam logic [15:0] A_PARAMS           = 16'h0004;
    localparam logic [15:0] A_STATUS           = 16'h0008;
    localparam logic [15:0] A_ERRORS           = 16'h000C;
    localparam logic [15:0] A_POOL_SIZE        = 16'h0010;
    localparam logic [15:0] A_HDRM_POOL_SIZE   = 16'h0020;
    localparam logic [15:0] A_HDRM_GROUP_LIMIT = 16'h0024;
    localparam logic [15:0] A_XOFF_CONFIG      = 16'h0028;
    localparam logic [15:0] A_XOFF_HYSTERESIS  = 16'h002C;
    localparam logic [15:0] A_PORT_ALPHA       = 16'h0030;
    localparam logic [15:0] A_CONTROL          = 16'h0034;
    localparam logic [15:0] A_POOL_USAGE       = 16'h0100;
    localparam logic [15:0] A_HDRM_POOL_USAGE  = 16'h0110;
    localparam logic [15:0] A_INGRESS_SHARED   = 16'h0200;
    localparam logic [15:0] A_INGRESS_HEADROOM = 16'h0300;
    localparam logic [15:0] A_PORT_COUNT_A     = 16'h0400;
    localparam logic [15:0] A_PORT_COUNT_B     = 16'h0440;
    localparam logic [15:0] A_XOFF_LOW         = 16'h0500;
    localparam logic [15:0] A_XOFF_HIGH        = 16'h0504;
    localparam logic [15:0] A_QUEUE_PROFILE_A  = 16'h1000;
    localparam logic [15:0] A_QUEUE_PROFILE_B  = 16'h1400;
    localparam logic [15:0] A_PROFILE          = 16'h2000;

    typedef struct packed {
      logic [31:0] edge_no;
      logic [31:0] expect_reason;
      req_t        req;
    } pending_t;

    // ========================================================================
    // Stimulus, copied to the DUT inputs by the bench module
    // ========================================================================

    logic        rst_n_drv;
    logic        scan_mode_drv;
    req_t        req_drv [2];
    deq_t        deq_drv [2];
    axi_in_t     axi_drv;
    real         period_ns;

    // ========================================================================
    // Bench state
    // ========================================================================

    aqm_model    model;
    bit          capture;
    int          aclken_hold;
    bit          random_start;
    bit          together;
    string       test;
    int unsigned seed;
    int          rounds;
    int          max_cycles;
    int          edge_no;
    int          error_count;
    int          max_errors;

    // outputs seen in the current and the previous cycle
    logic        seen_ready [2];
    rsp_t        seen_rsp [2];
    logic [63:0] seen_xoff;
    axi_out_t    seen_axi;
    logic        prev_ready [2];
    logic [63:0] prev_xoff;
    axi_out_t    prev_axi;
    bit          prev_axi_known;
    bit          prev_core_known;
    bit          axi_sampled;

    // edge bookkeeping
    bit          last_aclk;
    bit          gate_lanes_up;
    bit          axi_reset_edge;
    bit          hs_aw, hs_w, hs_ar, hs_b, hs_r;
    int          last_low_edge [2];

    // lanes
    bit          lanes_enabled;
    bit          occupancy_clean;
    bit          manual [2];
    pending_t    pending [2][$];
    deq_t        buffered [2][$];
    deq_t        orphans [2][$];
    deq_t        deq_hold [2];
    bit          deq_from_buffer [2];
    int          stray_left [2];
    int          req_expect [2];

    // traffic knobs
    int          p_req [2];
    int          p_deq [2];
    int          p_hot [2];
    int          hot_queue [2];
    int          queue_low [2];
    int          queue_high [2];
    int          port_low [2];
    int          port_high [2];
    int          p_lossless [2];
    int          p_green [2];
    int          p_yellow [2];
    int          p_red [2];
    int          cells_mode [2];
    int          cells_fixed [2];
    int          buffer_limit [2];

    // statistics
    int          responses;
    int          admitted;
    int          reason_count [8];
    int          marked;
    int          hdrm_admits;
    int          cancelled;
    int          max_latency;
    int          window_first;
    int          window_last;
    int          window_responses;
    int          window_takes;
    int          window_deqs;
    int          takes [2];
    int          deqs [2];

    // outcome of the requests to single-use probe queues
    bit          probe_record;
    bit          probe_seen [2][256];
    int          probe_taken [2][256];
    int          probe_reason [2][256];
    bit          probe_mark [2][256];
    bit          probe_lossless [2][256];

    // outcomes seen per lane, queue and color in the profile walk
    bit          walk_record;
    int          walk_outcome [2][256][4];

    // headroom shadow for the XOFF rule
    int          hdrm_shadow [64];
    int          hdrm_before [64];
    int          hdrm_add [64];
    int          hdrm_sub [64];

    // AXI master
    bit          op_write [MAX_OPS];
    logic [15:0] op_addr [MAX_OPS];
    logic [31:0] op_data [MAX_OPS];
    logic [3:0]  op_strb [MAX_OPS];
    int          op_aw_delay [MAX_OPS];
    int          op_w_delay [MAX_OPS];
    int          op_resp_delay [MAX_OPS];
    bit          op_done [MAX_OPS];
    bit          op_aborted [MAX_OPS];
    bit          op_in_reset [MAX_OPS];
    logic [1:0]  op_resp [MAX_OPS];
    logic [31:0] op_rdata [MAX_OPS];
    int          op_count;
    int          write_queue [$];
    int          read_queue [$];
    int          wr_id, rd_id;
    int          wr_aw_wait, wr_w_wait, wr_b_wait;
    bit          wr_aw_done, wr_w_done;
    int          rd_ar_wait, rd_r_wait;
    bit          rd_ar_done;
    int          axi_reset_left;
    bit          axi_random_timing;
    int          slverr_seen;
    int          inside_reset_beats;
    int          phase_resets;

    // ========================================================================
    // Failure and small helpers
    // ========================================================================

    task finish_fail();
      $display("BENCH FAIL test %s seed %0d at cycle %0d", test, seed, edge_no);
      $error("louise_aqm_tb: %0d failure(s)", error_count);
      $finish;
    endtask

    function void fail(string message);
      error_count++;
      $display("BENCH FAIL cycle %0d (%0t): %s", edge_no, $realtime, message);
      if (error_count >= max_errors) begin
        $error("louise_aqm_tb: stopped after %0d failure(s)", error_count);
        $finish;
      end
    endfunction

    function void mismatch(string port, logic [63:0] expected, logic [63:0] seen);
      fail($sformatf("port %s expected 0x%0h seen 0x%0h", port, expected, seen));
    endfunction

    function int chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    function int rand_range(int low, int high);
      return (high <= low) ? low : low + int'($urandom % (high - low + 1));
    endfunction

    function int group_of(int port, int pg);
      return 2 * port + pg;
    endfunction

    function string lane_name(int l);
      return (l == 0) ? "a" : "b";
    endfunction

    // ========================================================================
    // Sampling and comparison
    // ========================================================================

    function void sample_outputs(logic ready_a, logic ready_b, rsp_t rsp_a, rsp_t rsp_b, logic [63:0] xoff,
                                  axi_out_t axi);
      prev_ready = seen_ready;
      prev_xoff  = seen_xoff;
      prev_axi   = seen_axi;
      seen_ready[0] = ready_a;
      seen_ready[1] = ready_b;
      seen_rsp[0]   = rsp_a;
      seen_rsp[1]   = rsp_b;
      seen_xoff     = xoff;
      seen_axi      = axi;
    endfunction

    function void compare_outputs();
      if (model.core_known) begin
        for (int l = 0; l < 2; l++) begin
          string p = lane_name(l);
          if (seen_ready[l] !== model.ready[l]) mismatch({p, "_ready"}, model.ready[l], seen_ready[l]);
          if (seen_rsp[l].valid !== model.rsp[l].valid)
            mismatch({p, "_rsp_valid"}, model.rsp[l].valid, seen_rsp[l].valid);
          else begin
            // Every field is 0 in a cycle without a response, so all are compared
            if (seen_rsp[l].admit !== model.rsp[l].admit)
              mismatch({p, "_rsp_admit"}, model.rsp[l].admit, seen_rsp[l].admit);
            if (model.rsp_mark_known[l] && seen_rsp[l].mark !== model.rsp[l].mark)
              mismatch({p, "_rsp_mark"}, model.rsp[l].mark, seen_rsp[l].mark);
            if (seen_rsp[l].hdrm !== model.rsp[l].hdrm)
              mismatch({p, "_rsp_hdrm"}, model.rsp[l].hdrm, seen_rsp[l].hdrm);
            if (model.rsp_pool_known[l] && seen_rsp[l].pool !== model.rsp[l].pool)
              mismatch({p, "_rsp_pool"}, model.rsp[l].pool, seen_rsp[l].pool);
            if (model.rsp_reason_loose[l]) begin
              if (!(seen_rsp[l].reason inside {3'(R_WRED), 3'(R_POOL)}))
                fail($sformatf("port %s_rsp_reason seen %0d, expected WRED or POOL", p, seen_rsp[l].reason));
            end else if (seen_rsp[l].reason !== model.rsp[l].reason)
              mismatch({p, "_rsp_reason"}, model.rsp[l].reason, seen_rsp[l].reason);
          end
        end
        if (seen_xoff !== model.xoff) mismatch("pfc_xoff", model.xoff, seen_xoff);
      end

      if (model.core_known && model.axi_known) begin
        if (seen_axi.awready !== model.axi_out.awready)
          mismatch("s_axi_awready", model.axi_out.awready, seen_axi.awready);
        if (seen_axi.wready !== model.axi_out.wready)
          mismatch("s_axi_wready", model.axi_out.wready, seen_axi.wready);
        if (seen_axi.arready !== model.axi_out.arready)
          mismatch("s_axi_arready", model.axi_out.arready, seen_axi.arready);
      end

      if (model.core_known && model.axi_known && model.response_known) begin
        if (seen_axi.bvalid !== model.axi_out.bvalid)
          mismatch("s_axi_bvalid", model.axi_out.bvalid, seen_axi.bvalid);
        else if (model.axi_out.bvalid && seen_axi.bresp !== model.axi_out.bresp)
          mismatch("s_axi_bresp", model.axi_out.bresp, seen_axi.bresp);
        if (seen_axi.rvalid !== model.axi_out.rvalid)
          mismatch("s_axi_rvalid", model.axi_out.rvalid, seen_axi.rvalid);
        else if (model.axi_out.rvalid) begin
          if (seen_axi.rdata !== model.axi_out.rdata)
            mismatch("s_axi_rdata", model.axi_out.rdata, seen_axi.rdata);
          if (seen_axi.rresp !== model.axi_out.rresp)
            mismatch("s_axi_rresp", model.axi_out.rresp, seen_axi.rresp);
        end
      end
    endfunction

    // ========================================================================
    // Protocol rules checked by the bench itself
    // ========================================================================

    // From the first reset edge on, every response output but rsp_valid is 0
    // in each cycle without a response, whatever the length of the reset
    function void check_response_quiet();
      if (!model.core_known) return;
      for (int l = 0; l < 2; l++) begin
        rsp_t r = seen_rsp[l];
        if (r.valid === 1'b0 && {r.admit, r.mark, r.hdrm, r.pool, r.reason} !== '0)
          fail($sformatf("lane %s rsp_valid is 0 with admit %b mark %b hdrm %b pool %0d reason %0d", lane_name(l),
                         r.admit, r.mark, r.hdrm, r.pool, r.reason));
      end
    endfunction

    function string axi_change(string port, logic [31:0] was, logic [31:0] now);
      return (now !== was) ? $sformatf(" %s 0x%0h to 0x%0h", port, was, now) : "";
    endfunction

    // Every AXI output holds from one aclk edge to the next, from the first
    // sample on, and a change to or from X counts
    function void check_aclk_outputs();
      string changed;
      if (!axi_sampled) begin
        axi_sampled = 1;
        return;
      end
      if (last_aclk) return;
      changed = {axi_change("awready", prev_axi.awready, seen_axi.awready),
                 axi_change("wready", prev_axi.wready, seen_axi.wready),
                 axi_change("bvalid", prev_axi.bvalid, seen_axi.bvalid),
                 axi_change("bresp", prev_axi.bresp, seen_axi.bresp),
                 axi_change("arready", prev_axi.arready, seen_axi.arready),
                 axi_change("rvalid", prev_axi.rvalid, seen_axi.rvalid),
                 axi_change("rdata", prev_axi.rdata, seen_axi.rdata),
                 axi_change("rresp", prev_axi.rresp, seen_axi.rresp)};
      if (changed != "") fail({"AXI output changed at a clk edge that is not an aclk edge:", changed});
    endfunction

    function void check_protocol();
      bit lanes_were_up = (prev_ready[0] === 1'b1) && (prev_ready[1] === 1'b1);

      // The ready gate holds whether both lanes were ready in the cycle that
      // the last aclk edge ended, and the outputs hold between aclk edges
      if (last_aclk && model.core_known && prev_core_known && !lanes_were_up &&
          (seen_axi.awready === 1'b1 || seen_axi.wready === 1'b1 || seen_axi.arready === 1'b1))
        fail("AXI ready output high after an aclk edge that ended a cycle in which a lane's ready was low");

      if (!model.axi_known) return;

      if (axi_reset_edge &&
          (seen_axi.bvalid !== 1'b0 || seen_axi.rvalid !== 1'b0 || seen_axi.awready !== 1'b0 ||
           seen_axi.wready !== 1'b0 || seen_axi.arready !== 1'b0))
        fail($sformatf("AXI outputs not cleared after an aclk edge with s_axi_aresetn low (bvalid %b rvalid %b awready %b wready %b arready %b)",
                       seen_axi.bvalid, seen_axi.rvalid, seen_axi.awready, seen_axi.wready, seen_axi.arready));

      if (seen_axi.bvalid === 1'b1 && seen_axi.rvalid === 1'b1)
        fail("BVALID and RVALID high together although the slave handles one transfer at a time");

      if (!prev_axi_known) return;

      if (last_aclk && !axi_reset_edge) begin
        if (prev_axi.bvalid === 1'b1 && !hs_b &&
            (seen_axi.bvalid !== 1'b1 || seen_axi.bresp !== prev_axi.bresp))
          fail("BVALID or BRESP changed before the response was accepted");
        if (prev_axi.rvalid === 1'b1 && !hs_r &&
            (seen_axi.rvalid !== 1'b1 || seen_axi.rdata !== prev_axi.rdata || seen_axi.rresp !== prev_axi.rresp))
          fail("RVALID, RDATA or RRESP changed before the response was accepted");
      end

      if (seen_axi.bvalid === 1'b1 && !(wr_id >= 0 && wr_aw_done && wr_w_done))
        fail("BVALID high with no write outstanding");
      if (seen_axi.rvalid === 1'b1 && !(rd_id >= 0 && rd_ar_done))
        fail("RVALID high with no read outstanding");
    endfunction

    // XOFF falls only when the group's headroom count, as held before the edge, is zero
    function void check_xoff();
      if (!(model.core_known && prev_core_known)) return;
      if (!(seen_ready[0] === 1'b1 && seen_ready[1] === 1'b1 && prev_ready[0] === 1'b1 && prev_ready[1] === 1'b1))
        return;
      for (int g = 0; g < 64; g++)
        if (prev_xoff[g] === 1'b1 && seen_xoff[g] === 1'b0 && hdrm_before[g] != 0)
          fail($sformatf("pfc_xoff[%0d] cleared while the group holds %0d headroom cells", g, hdrm_before[g]));
    endfunction

    // ========================================================================
    // Edge bookkeeping
    // ========================================================================

    function void at_edge();
      last_aclk      = axi_drv.aclken || capture;
      axi_reset_edge = last_aclk && !axi_drv.aresetn;

      for (int g = 0; g < 64; g++) begin
        int value = hdrm_shadow[g] + hdrm_add[g] - hdrm_sub[g];
        hdrm_before[g] = hdrm_shadow[g];
        hdrm_shadow[g] = (value < 0) ? 0 : (value > FULL_SCALE) ? FULL_SCALE : value;
        hdrm_add[g] = 0;
        hdrm_sub[g] = 0;
      end

      for (int l = 0; l < 2; l++) begin
        bit up = model.core_known && (seen_ready[l] === 1'b1);
        if (req_drv[l].valid && up) begin
          pending[l].push_back('{edge_no: edge_no, expect_reason: req_expect[l], req: req_drv[l]});
          takes[l]++;
          if (edge_no >= window_first && edge_no <= window_last) window_takes++;
        end
        if (deq_drv[l].valid && up) begin
          deqs[l]++;
          if (edge_no >= window_first && edge_no <= window_last) window_deqs++;
          if (deq_drv[l].hdrm) begin
            int g = group_of(deq_drv[l].port, deq_drv[l].pg);
            hdrm_sub[g] += deq_drv[l].cells;
          end
        end else if (deq_drv[l].valid && deq_from_buffer[l]) begin
          buffered[l].push_back(deq_hold[l]);
        end
        deq_from_buffer[l] = 0;
      end

      hs_aw = 0; hs_w = 0; hs_ar = 0; hs_b = 0; hs_r = 0;
      if (last_aclk && axi_drv.aresetn) begin
        hs_aw = axi_drv.awvalid && (seen_axi.awready === 1'b1);
        hs_w  = axi_drv.wvalid && (seen_axi.wready === 1'b1);
        hs_ar = axi_drv.arvalid && (seen_axi.arready === 1'b1);
        hs_b  = axi_drv.bready && (seen_axi.bvalid === 1'b1);
        hs_r  = axi_drv.rready && (seen_axi.rvalid === 1'b1);
        if ((hs_aw || hs_w || hs_ar) && model.core_known && !gate_lanes_up)
          fail("AXI handshake completed although a lane's ready was low in the cycle ended by the aclk edge before");
      end
      if (last_aclk) gate_lanes_up = !prev_core_known || (seen_ready[0] === 1'b1 && seen_ready[1] === 1'b1);
    endfunction

    function void response(int l, pending_t p);
      rsp_t   r = seen_rsp[l];
      req_t   q = p.req;
      bit     illegal = (q.cells == 0) || (q.cells > 36);
      int     latency = edge_no - int'(p.edge_no) + 1;
      string  tag = $sformatf("lane %s request taken at edge %0d (queue %0d cells %0d lossless %0d)",
                              lane_name(l), p.edge_no, q.queue, q.cells, q.lossless);

      responses++;
      if (latency > max_latency) max_latency = latency;
      if (int'(p.edge_no) >= window_first && int'(p.edge_no) <= window_last) window_responses++;
      reason_count[r.reason]++;

      if (r.admit !== (r.reason == 3'd0)) fail({tag, ": admit and reason disagree"});
      if (!r.admit && (r.mark || r.hdrm)) fail({tag, ": dropped packet carries mark or hdrm"});
      if (illegal && (r.admit || r.reason != R_ILLEGAL)) fail({tag, ": illegal length not dropped as ILLEGAL"});
      if (!illegal && r.reason == R_ILLEGAL) fail({tag, ": legal length dropped as ILLEGAL"});
      if (q.lossless && r.reason inside {R_WRED, R_QUEUE, R_PORT, R_POOL})
        fail({tag, $sformatf(": lossless packet dropped with reason %0d", r.reason)});
      if (!q.lossless && (r.hdrm || r.reason == R_HEADROOM)) fail({tag, ": lossy packet charged to headroom"});
      if (int'(p.expect_reason) != NO_EXPECT && int'(r.reason) != int'(p.expect_reason))
        fail({tag, $sformatf(": expected reason %0d, seen %0d", p.expect_reason, r.reason)});
      if (probe_record && !probe_seen[l][q.queue]) begin
        probe_seen[l][q.queue]     = 1;
        probe_taken[l][q.queue]    = int'(p.edge_no);
        probe_reason[l][q.queue]   = int'(r.reason);
        probe_mark[l][q.queue]     = r.mark;
        probe_lossless[l][q.queue] = q.lossless;
      end
      if (walk_record)
        walk_outcome[l][q.queue][q.color] |= !r.admit ? ((r.reason == R_WRED) ? 4 : 8) : r.mark ? 2 : 1;

      if (r.admit) begin
        deq_t packet = '{valid: 1'b1, queue: q.queue, port: q.port, lossless: q.lossless, pg: q.pg,
                         cells: q.cells, hdrm: r.hdrm, pool: r.pool};
        admitted++;
        if (r.mark) marked++;
        if (r.hdrm) begin
          int g = group_of(q.port, q.pg);
          hdrm_admits++;
          hdrm_add[g] += q.cells;
        end
        if (last_low_edge[l] >= int'(p.edge_no)) orphans[l].push_back(packet);
        else buffered[l].push_back(packet);
      end
    endfunction

    function void after_edge();
      bit lanes_up = (seen_ready[0] === 1'b1) && (seen_ready[1] === 1'b1);

      for (int l = 0; l < 2; l++) begin
        if (seen_ready[l] !== 1'b1) begin
          last_low_edge[l] = edge_no;
          while (buffered[l].size() > 0) orphans[l].push_back(buffered[l].pop_front());
        end
        if (!model.core_known) begin
          pending[l].delete();
          continue;
        end
        if (seen_rsp[l].valid === 1'b1) begin
          if (pending[l].size() == 0 || int'(pending[l][0].edge_no) != edge_no - (LATENCY - 1))
            fail($sformatf("lane %s response without a request taken %0d edges earlier", lane_name(l), LATENCY - 1));
          else
            response(l, pending[l].pop_front());
        end else if (pending[l].size() > 0 && int'(pending[l][0].edge_no) == edge_no - (LATENCY - 1)) begin
          pending_t p = pending[l].pop_front();
          if (last_low_edge[l] < int'(p.edge_no))
            fail($sformatf("lane %s no response to the request taken at edge %0d", lane_name(l), p.edge_no));
          else
            cancelled++;
        end
        while (pending[l].size() > 0 && int'(pending[l][0].edge_no) < edge_no - (LATENCY - 1)) begin
          void'(pending[l].pop_front());
          cancelled++;
        end
      end

      if (!lanes_up) begin
        for (int g = 0; g < 64; g++) begin
          hdrm_shadow[g] = 0;
          hdrm_add[g] = 0;
          hdrm_sub[g] = 0;
        end
      end
    endfunction

    // ========================================================================
    // Lane agents
    // ========================================================================

    function int pick_cells(int l);
      int r;
      case (cells_mode[l])
        1: return cells_fixed[l];
        2: return rand_range(1, 36);
        3: return rand_range(0, 63);
        default: begin
          r = $urandom % 100;
          if (r < 40) return 1;
          if (r < 55) return rand_range(2, 4);
          if (r < 80) return 6;
          if (r < 95) return rand_range(7, 16);
          return 36;
        end
      endcase
    endfunction

    function req_t gen_request(int l);
      req_t q;
      int   c = $urandom % 100;
      q.valid    = 1'b1;
      q.queue    = 8'(chance(p_hot[l]) ? hot_queue[l] : rand_range(queue_low[l], queue_high[l]));
      q.port     = 5'(rand_range(port_low[l], port_high[l]));
      q.lossless = chance(p_lossless[l]);
      q.pg       = 1'($urandom);
      q.color    = (c < p_green[l]) ? 2'd0 : (c < p_green[l] + p_yellow[l]) ? 2'd1 :
                   (c < p_green[l] + p_yellow[l] + p_red[l]) ? 2'd2 : 2'd3;
      q.cells    = 6'(pick_cells(l));
      return q;
    endfunction

    function void lane_agent(int l);
      req_drv[l].valid = 1'b0;
      deq_drv[l].valid = 1'b0;
      req_expect[l]    = NO_EXPECT;
      if (manual[l] || !lanes_enabled) return;

      if (chance(p_req[l]) && buffered[l].size() + pending[l].size() < buffer_limit[l])
        req_drv[l] = gen_request(l);

      if (stray_left[l] > 0 && orphans[l].size() > 0 && seen_ready[l] === 1'b1) begin
        int i = $urandom % orphans[l].size();
        deq_drv[l] = orphans[l][i];
        occupancy_clean = 0;
        orphans[l][i] = orphans[l][$];
        void'(orphans[l].pop_back());
        stray_left[l]--;
      end else if (buffered[l].size() > 0 && chance(p_deq[l])) begin
        int i = $urandom % buffered[l].size();
        deq_drv[l] = buffered[l][i];
        deq_hold[l] = buffered[l][i];
        buffered[l][i] = buffered[l][$];
        void'(buffered[l].pop_back());
        deq_from_buffer[l] = 1;
      end
    endfunction

    // ========================================================================
    // AXI master
    // ========================================================================

    function void finish_write(bit aborted);
      op_done[wr_id] = 1;
      op_aborted[wr_id] = aborted;
      op_resp[wr_id] = prev_axi.bresp;
      if (!aborted && prev_axi.bresp == 2'(SLVERR)) slverr_seen++;
      wr_id = -1;
    endfunction

    function void finish_read(bit aborted);
      op_done[rd_id] = 1;
      op_aborted[rd_id] = aborted;
      op_resp[rd_id] = prev_axi.rresp;
      op_rdata[rd_id] = prev_axi.rdata;
      if (!aborted && prev_axi.rresp == 2'(SLVERR)) slverr_seen++;
      rd_id = -1;
    endfunction

    function void axi_agent();
      if (!last_aclk) return;

      // outcome of the aclk edge
      if (axi_reset_edge) begin
        if (wr_id >= 0) finish_write(1);
        if (rd_id >= 0) finish_read(1);
        wr_aw_done = 0; wr_w_done = 0; rd_ar_done = 0;
      end else begin
        // A beat that completes a write or a lone read at an edge ending a
        // cycle of reset or initialization issues the transfer at that edge
        bit lanes_were_up = !model.core_known || (prev_ready[0] === 1'b1 && prev_ready[1] === 1'b1);
        bit write_complete = wr_id >= 0 && (hs_aw || hs_w) && (hs_aw || wr_aw_done) && (hs_w || wr_w_done);
        if (write_complete && !lanes_were_up) op_in_reset[wr_id] = 1;
        if (rd_id >= 0 && hs_ar && !write_complete && !lanes_were_up) op_in_reset[rd_id] = 1;
        if (wr_id >= 0) begin
          if (hs_aw) wr_aw_done = 1;
          if (hs_w) wr_w_done = 1;
          if (hs_b) begin
            finish_write(0);
            wr_aw_done = 0; wr_w_done = 0;
          end
        end
        if (rd_id >= 0) begin
          if (hs_ar) rd_ar_done = 1;
          if (hs_r) begin
            finish_read(0);
            rd_ar_done = 0;
          end
        end
      end

      axi_drv.awvalid = 0;
      axi_drv.wvalid  = 0;
      axi_drv.arvalid = 0;
      axi_drv.bready  = 0;
      axi_drv.rready  = 0;

      if (axi_reset_left > 0) begin
        axi_drv.aresetn = 0;
        axi_reset_left--;
        return;
      end
      axi_drv.aresetn = 1;

      // next write
      if (wr_id < 0 && write_queue.size() > 0) begin
        wr_id = write_queue.pop_front();
        wr_aw_wait = op_aw_delay[wr_id];
        wr_w_wait  = op_w_delay[wr_id];
        wr_b_wait  = op_resp_delay[wr_id];
        wr_aw_done = 0;
        wr_w_done  = 0;
      end
      if (wr_id >= 0) begin
        if (!wr_aw_done) begin
          if (wr_aw_wait > 0) wr_aw_wait--;
          else begin
            axi_drv.awvalid = 1;
            axi_drv.awaddr  = op_addr[wr_id];
          end
        end
        if (!wr_w_done) begin
          if (wr_w_wait > 0) wr_w_wait--;
          else begin
            axi_drv.wvalid = 1;
            axi_drv.wdata  = op_data[wr_id];
            axi_drv.wstrb  = op_strb[wr_id];
          end
        end
        if (wr_aw_done && wr_w_done) begin
          if (wr_b_wait > 0) wr_b_wait--;
          else axi_drv.bready = 1;
        end
      end

      // next read
      if (rd_id < 0 && read_queue.size() > 0) begin
        rd_id = read_queue.pop_front();
        rd_ar_wait = op_aw_delay[rd_id];
        rd_r_wait  = op_resp_delay[rd_id];
        rd_ar_done = 0;
      end
      if (rd_id >= 0) begin
        if (!rd_ar_done) begin
          if (rd_ar_wait > 0) rd_ar_wait--;
          else begin
            axi_drv.arvalid = 1;
            axi_drv.araddr  = op_addr[rd_id];
          end
        end else begin
          if (rd_r_wait > 0) rd_r_wait--;
          else axi_drv.rready = 1;
        end
      end
    endfunction

    function int axi_push(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                                    int aw_delay = -1, int w_delay = -1, int resp_delay = -1);
      int id = op_count % MAX_OPS;
      op_count++;
      op_write[id]      = write;
      op_addr[id]       = addr;
      op_data[id]       = data;
      op_strb[id]       = strb;
      op_aw_delay[id]   = (aw_delay >= 0) ? aw_delay : axi_random_timing ? rand_range(0, 3) : 0;
      op_w_delay[id]    = (w_delay >= 0) ? w_delay : axi_random_timing ? rand_range(0, 3) : 0;
      op_resp_delay[id] = (resp_delay >= 0) ? resp_delay : axi_random_timing ? rand_range(0, 3) : 0;
      op_done[id]       = 0;
      op_aborted[id]    = 0;
      op_in_reset[id]   = 0;
      if (write) write_queue.push_back(id);
      else read_queue.push_back(id);
      return id;
    endfunction

    // ========================================================================
    // Cycle
    // ========================================================================

    event cycle_done;

    function void at_posedge();
      edge_no++;
      prev_axi_known  = model.axi_known;
      prev_core_known = model.core_known;
      model.step(rst_n_drv, req_drv[0], deq_drv[0], req_drv[1], deq_drv[1], axi_drv, scan_mode_drv, seen_axi);
      at_edge();
    endfunction

    // checks of the cycle that began at the edge, then the drives for the next edge
    task at_negedge();
      if (model.open_count > 0) begin
        fail({"bench: ", model.open_reason});
        finish_fail();
      end
      check_aclk_outputs();
      check_response_quiet();
      compare_outputs();
      check_protocol();
      check_xoff();
      after_edge();
      if (edge_no > max_cycles) begin
        fail($sformatf("watchdog: no verdict after %0d cycles", max_cycles));
        finish_fail();
      end

      axi_agent();
      axi_drv.aclken = (aclken_hold < 0) ? !axi_drv.aclken : aclken_hold[0];
      lane_agent(0);
      lane_agent(1);
      ->cycle_done;
    endtask

    task tick();
      @(cycle_done);
    endtask

    task run(int cycles);
      repeat (cycles) tick();
    endtask

    task wait_ready(int limit = 400);
      int n = 0;
      while (!(model.core_known && seen_ready[0] === 1'b1 && seen_ready[1] === 1'b1)) begin
        tick();
        if (++n > limit) begin
          fail("lanes not ready after the core reset");
          finish_fail();
        end
      end
    endtask

    task axi_wait(int id, int limit = 600);
      int n = 0;
      while (!op_done[id]) begin
        tick();
        if (++n > limit) begin
          fail($sformatf("AXI %s of 0x%04h not completed after %0d cycles", op_write[id] ? "write" : "read",
                         op_addr[id], limit));
          finish_fail();
        end
      end
    endtask

    task axi_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp,
                             input logic [3:0] strb = 4'hF);
      int id = axi_push(1, addr, data, strb);
      axi_wait(id);
      resp = op_resp[id];
    endtask

    task axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
      int id = axi_push(0, addr, 0, 0);
      axi_wait(id);
      data = op_rdata[id];
      resp = op_resp[id];
    endtask

    // write whose response must be OKAY
    task wr(logic [15:0] addr, logic [31:0] data);
      logic [1:0] resp;
      axi_write(addr, data, resp);
      if (!capture && resp != 2'(OKAY)) fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, addr, resp));
    endtask

    task expect_read(logic [15:0] addr, logic [31:0] value, int resp_expected = OKAY);
      logic [31:0] data;
      logic [1:0]  resp;
      axi_read(addr, data, resp);
      if (resp != 2'(resp_expected) || data !== value)
        fail($sformatf("read of 0x%04h gave 0x%08h resp %0d, expected 0x%08h resp %0d", addr, data, resp,
                       value, resp_expected));
    endtask

    task expect_write_resp(logic [15:0] addr, logic [31:0] value, int resp_expected);
      logic [1:0] resp;
      axi_write(addr, value, resp);
      if (resp != 2'(resp_expected))
        fail($sformatf("write to 0x%04h answered %0d, expected %0d", addr, resp, resp_expected));
    endtask


    // ========================================================================
    // Resets
    // ========================================================================

    task core_reset(int cycles);
      rst_n_drv = 1'b0;
      run(cycles);
      rst_n_drv = 1'b1;
    endtask

    // holds s_axi_aresetn low for the given number of aclk edges
    task axi_reset(int edges);
      axi_reset_left = edges;
      while (axi_reset_left > 0 || axi_drv.aresetn == 1'b0) tick();
    endtask

    task bring_up();
      rst_n_drv = 1'b0;
      axi_reset_left = 2;
      run(6);
      rst_n_drv = 1'b1;
      wait_ready();
      lanes_enabled = 1;
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    function logic [15:0] entry_address(int profile, int color, int offset);
      return A_PROFILE + 16'(profile * 'h80 + color * 'h20 + offset);
    endfunction

    task set_entry(int profile, int color, int mark_min, int mark_max, int drop_min, int drop_max,
                             int mark_pmax, int drop_pmax, int mark_shift, int drop_shift, int queue_alpha,
                             int pool);
      wr(entry_address(profile, color, 'h00), mark_min);
      wr(entry_address(profile, color, 'h04), mark_max);
      wr(entry_address(profile, color, 'h08), drop_min);
      wr(entry_address(profile, color, 'h0C), drop_max);
      wr(entry_address(profile, color, 'h10), (drop_pmax << 16) | (mark_pmax & 'hFFFF));
      wr(entry_address(profile, color, 'h14), (pool << 12) | (queue_alpha << 8) | (drop_shift << 4) | mark_shift);
    endtask

    task set_entry_control(int profile, int color, int mark_shift, int drop_shift, int queue_alpha,
                                     int pool);
      wr(entry_address(profile, color, 'h14), (pool << 12) | (queue_alpha << 8) | (drop_shift << 4) | mark_shift);
    endtask

    task set_weight(int profile, int weight);
      wr(A_PROFILE + 16'(profile * 'h80 + 'h60), weight);
    endtask

    task set_queue_profile(int l, int q, int profile);
      wr(((l == 0) ? A_QUEUE_PROFILE_A : A_QUEUE_PROFILE_B) + 16'(4 * q), profile);
    endtask

    task set_pool(int k, int size);
      wr(A_POOL_SIZE + 16'(4 * k), size);
    endtask

    task set_shared(int hdrm_pool, int group_limit, int xoff_alpha, int xoff_pool, int hysteresis,
                              int port_alpha);
      wr(A_HDRM_POOL_SIZE, hdrm_pool);
      wr(A_HDRM_GROUP_LIMIT, group_limit);
      wr(A_XOFF_CONFIG, (xoff_pool << 4) | xoff_alpha);
      wr(A_XOFF_HYSTERESIS, hysteresis);
      wr(A_PORT_ALPHA, port_alpha);
    endtask

    // profile with graded WRED per color, scaled by level
    task set_wred_profile(int profile, int level, int queue_alpha, int pool, int weight);
      for (int c = 0; c < 3; c++) begin
        int scale = level >> c;
        set_entry(profile, c, scale / 2, scale * 2, scale, scale * 4, 'h4000 >> c, 'h2000 << c, 2 + c, 3, queue_alpha,
                  pool);
      end
      set_weight(profile, weight);
    endtask

    task config_standard();
      set_pool(0, 20000);
      set_pool(1, 12000);
      set_pool(2, 8000);
      set_pool(3, 6000);
      set_shared(3000, 400, 4, 0, 100, 1);
      set_wred_profile(0, 256, 2, 0, 3);
      set_wred_profile(1, 128, 3, 1, 2);
      set_wred_profile(2, 512, 1, 2, 4);
      set_wred_profile(3, 64, 4, 3, 1);
      for (int i = 0; i < 12; i++) begin
        set_queue_profile(0, 16 * i + 3, 1 + i % 3);
        set_queue_profile(1, 16 * i + 9, 1 + (i + 1) % 3);
      end
      set_queue_profile(0, 8'h05, 1);
      set_queue_profile(1, 8'h85, 2);
    endtask

    function void traffic_realistic(int l);
      p_req[l]        = 100;
      p_deq[l]        = 50;
      p_hot[l]        = 20;
      hot_queue[l]    = (l == 0) ? 8'h05 : 8'h85;
      queue_low[l]    = 0;
      queue_high[l]   = 255;
      port_low[l]     = 0;
      port_high[l]    = 31;
      p_lossless[l]   = 20;
      p_green[l]      = 60;
      p_yellow[l]     = 25;
      p_red[l]        = 13;
      cells_mode[l]   = 0;
      cells_fixed[l]  = 1;
      buffer_limit[l] = 6000;
      manual[l]       = 0;
    endfunction

    // ========================================================================
    // Draining and counter checks
    // ========================================================================

    task drain(int limit = 20000);
      int n = 0;
      for (int l = 0; l < 2; l++) begin
        manual[l] = 0;
        p_req[l] = 0;
        p_deq[l] = 100;
        stray_left[l] = 0;
      end
      while (buffered[0].size() + buffered[1].size() + pending[0].size() + pending[1].size() > 0 ||
             deq_drv[0].valid || deq_drv[1].valid) begin
        tick();
        if (++n > limit) begin
          fail("buffer not drained");
          finish_fail();
        end
      end
      run(4);
    endtask

    task check_counter(logic [15:0] addr, int unsigned expected, string name, bit must_be_zero);
      logic [31:0] data;
      logic [1:0]  resp;
      axi_read(addr, data, resp);
      if (resp != 2'(OKAY) || data != expected)
        fail($sformatf("%s read 0x%05h resp %0d, model holds 0x%05h", name, data, resp, expected));
      else if (must_be_zero && data != 0)
        fail($sformatf("%s is 0x%05h after draining", name, data));
    endtask

    task check_counters(bit must_be_zero);
      for (int k = 0; k < 4; k++)
        check_counter(A_POOL_USAGE + 16'(4 * k), model.pool_usage(k), $sformatf("POOL_USAGE[%0d]", k), must_be_zero);
      check_counter(A_HDRM_POOL_USAGE, model.hdrm_pool_usage(), "HDRM_POOL_USAGE", must_be_zero);
      for (int g = 0; g < 64; g++) begin
        check_counter(A_INGRESS_SHARED + 16'(4 * g), model.ingress_shared(g), $sformatf("INGRESS_SHARED[%0d]", g),
                      must_be_zero);
        check_counter(A_INGRESS_HEADROOM + 16'(4 * g), model.ingress_headroom(g),
                      $sformatf("INGRESS_HEADROOM[%0d]", g), must_be_zero);
      end
      for (int e = 0; e < 16; e++) begin
        check_counter(A_PORT_COUNT_A + 16'(4 * e), model.port_count(0, e), $sformatf("PORT_COUNT_A[%0d]", e),
                      must_be_zero);
        check_counter(A_PORT_COUNT_B + 16'(4 * e), model.port_count(1, e), $sformatf("PORT_COUNT_B[%0d]", e),
                      must_be_zero);
      end
      if (must_be_zero && occupancy_clean)
        for (int l = 0; l < 2; l++)
          for (int q = 0; q < 256; q++)
            if (model.queue_occupancy(l, q) != 0)
              fail($sformatf("model: lane %s queue %0d occupancy %0d after draining", lane_name(l), q,
                             model.queue_occupancy(l, q)));
    endtask

    // counters are read with the lanes idle, so that a read and the model agree
    task quiet_check();
      int saved_req [2] = p_req;
      int saved_deq [2] = p_deq;
      for (int l = 0; l < 2; l++) begin
        p_req[l] = 0;
        p_deq[l] = 0;
      end
      run(LATENCY + 4);
      check_counters(0);
      p_req = saved_req;
      p_deq = saved_deq;
    endtask

    task drain_and_check();
      drain();
      check_counters(1);
    endtask

    // ========================================================================
    // Directed lane helpers
    // ========================================================================

    // expected occupancy per lane and queue, for the threshold probes
    int occ [2][256];
    int probe_limit;

    function void put_req(int l, int q, int cells, int expect_reason = NO_EXPECT, bit lossless = 0,
                                    int port = 0, bit pg = 0, int color = 0);
      req_drv[l] = '{valid: 1'b1, queue: 8'(q), port: 5'(port), lossless: lossless, pg: pg, color: 2'(color),
                     cells: 6'(cells)};
      req_expect[l] = expect_reason;
    endfunction

    // lossy green request whose outcome follows from the expected occupancy
    function void put_counted(int l, int q, int cells);
      bit fits = occ[l][q] + cells <= probe_limit;
      put_req(l, q, cells, fits ? R_NONE : R_QUEUE);
      if (fits) occ[l][q] += cells;
    endfunction

    function bit put_deq(int l, int q, int cells = 0);
      int found = -1;
      for (int i = 0; i < buffered[l].size(); i++)
        if (buffered[l][i].queue == q && (cells == 0 || buffered[l][i].cells == cells)) begin
          found = i;
          break;
        end
      if (found < 0) for (int i = 0; i < buffered[l].size(); i++)
        if (buffered[l][i].queue == q) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("bench: lane %s holds no packet of queue %0d to dequeue", lane_name(l), q));
        return 0;
      end
      deq_drv[l] = buffered[l][found];
      deq_hold[l] = buffered[l][found];
      deq_from_buffer[l] = 1;
      occ[l][q] -= buffered[l][found].cells;
      buffered[l].delete(found);
      return 1;
    endfunction

    // threshold probes read the occupancy of a queue in both lanes, leaving it at the limit
    task probe(int q);
      for (int l = 0; l < 2; l++) put_req(l, q, probe_limit + 1 - occ[l][q], R_QUEUE);
      tick();
      for (int l = 0; l < 2; l++)
        if (occ[l][q] < probe_limit) put_req(l, q, probe_limit - occ[l][q], R_NONE);
      tick();
      for (int l = 0; l < 2; l++) occ[l][q] = probe_limit;
      run(6);
    endtask

    task deq_both(int q, int cells = 0);
      for (int l = 0; l < 2; l++) void'(put_deq(l, q, cells));
    endtask

    task empty_queue(int q);
      bit any = 1;
      while (any) begin
        any = 0;
        for (int l = 0; l < 2; l++)
          for (int i = 0; i < buffered[l].size(); i++)
            if (buffered[l][i].queue == q) begin
              void'(put_deq(l, q));
              any = 1;
              break;
            end
        if (any) tick();
      end
    endtask

    // ========================================================================
    // Register sweeps
    // ========================================================================

    // waits until every queued transfer has been answered
    task axi_settle(int limit = 100000);
      int n = 0;
      while (write_queue.size() + read_queue.size() > 0 || wr_id >= 0 || rd_id >= 0) begin
        tick();
        if (++n > limit) begin
          fail($sformatf("AXI transfers not completed after %0d cycles", limit));
          finish_fail();
        end
      end
    endtask

    function void shuffle_words(ref logic [15:0] words [$]);
      for (int i = words.size() - 1; i > 0; i--) begin
        int          j    = $urandom % (i + 1);
        logic [15:0] word = words[i];
        words[i] = words[j];
        words[j] = word;
      end
    endfunction

    function void add_page(ref logic [15:0] words [$], input logic [15:0] first, input int count);
      for (int i = 0; i < count; i++) words.push_back(first + 16'(4 * i));
    endfunction

    // Every word is written and then read, both in random order and with
    // random low address bits. Pass 0 writes random data, pass 1 its
    // complement, so that each bit takes both values with full strobes. Later
    // passes use random data and strobes.
    task sweep_words(logic [15:0] words [$], int passes, bit profile_indexes = 0, int first_pass = 0);
      logic [31:0] first_data [logic [15:0]];
      for (int pass = first_pass; pass < first_pass + passes; pass++) begin
        shuffle_words(words);
        foreach (words[i]) begin
          logic [31:0] data   = $urandom;
          logic [3:0]  strobe = 4'hF;
          if (pass == 0) first_data[words[i]] = data;
          else if (pass == 1) data = ~first_data[words[i]];
          else strobe = chance(25) ? 4'hF : 4'($urandom);
          // legal queue profile indexes in the first two passes
          if (profile_indexes && pass < 2) data[3:0] = 4'(data[3:0] % PROFILES);
          void'(axi_push(1, words[i] | 16'($urandom % 4), data, strobe));
          if (write_queue.size() > 256) axi_settle();
        end
        axi_settle();
        shuffle_words(words);
        foreach (words[i]) begin
          void'(axi_push(0, words[i] | 16'($urandom % 4), 0, 0));
          if (read_queue.size() > 256) axi_settle();
        end
        axi_settle();
      end
    endtask

    task read_words(logic [15:0] words [$]);
      foreach (words[i]) begin
        void'(axi_push(0, words[i], 0, 0));
        if (read_queue.size() > 256) axi_settle();
      end
      axi_settle();
    endtask

    // words that differ from a mapped word in one address bit
    function void add_neighbours(ref logic [15:0] words [$]);
      logic [15:0] bases [$] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h001C, 16'h0020, 16'h0024,
                                 16'h0028, 16'h002C, 16'h0030, 16'h0100, 16'h010C, 16'h0110, 16'h0200, 16'h02FC,
                                 16'h0300, 16'h03FC, 16'h0400, 16'h047C, 16'h0500, 16'h0504, 16'h1000, 16'h13FC,
                                 16'h1400, 16'h17FC, 16'h2000, 16'h2014, 16'h2020, 16'h2054, 16'h2060};
      bit seen [logic [15:0]];
      logic [15:0] last = A_PROFILE + 16'((PROFILES - 1) * 'h80);
      bases.push_back(last);
      bases.push_back(last + 16'h0054);
      bases.push_back(last + 16'h0060);
      foreach (bases[i])
        for (int b = 2; b < 16; b++) begin
          logic [15:0] word = bases[i] ^ (16'd1 << b);
          // the swept pages hold the rest
          if (word < 16'h0600 || (word >= A_QUEUE_PROFILE_A && word < 16'h1800) ||
              (word >= A_PROFILE && word < A_PROFILE + 16'h0800)) continue;
          if (!seen.exists(word)) begin
            seen[word] = 1;
            words.push_back(word);
          end
        end
    endfunction

    // Entry by entry, every word is written with random data and strobes and
    // the whole entry and its weight are read after each write, so that a
    // write that reaches the wrong word or bit of the entry shows.
    task sweep_entries();
      int entries [$];
      for (int e = 0; e < 3 * PROFILES; e++) entries.push_back(e);
      for (int i = entries.size() - 1; i > 0; i--) begin
        int j = $urandom % (i + 1);
        int e = entries[i];
        entries[i] = entries[j];
        entries[j] = e;
      end
      foreach (entries[n]) begin
        int          profile = entries[n] / 3;
        int          color   = entries[n] % 3;
        logic [15:0] words [$];
        for (int w = 0; w < 6; w++) words.push_back(entry_address(profile, color, 4 * w));
        words.push_back(A_PROFILE + 16'(profile * 'h80 + 'h60));
        shuffle_words(words);
        foreach (words[i]) begin
          void'(axi_push(1, words[i], $urandom, chance(25) ? 4'hF : 4'($urandom)));
          foreach (words[k]) void'(axi_push(0, words[k], 0, 0));
          axi_settle();
        end
      end
    endtask

    // the configuration, queue profile and profile pages, mapped words and holes
    task sweep_register_map();
      logic [15:0] low [$];
      logic [15:0] queues [$];
      logic [15:0] profiles [$];
      logic [15:0] absent [$];
      logic [15:0] neighbours [$];

      add_page(low, 16'h0000, 384);
      add_page(queues, A_QUEUE_PROFILE_A, 512);
      add_page(profiles, A_PROFILE, 32 * PROFILES);
      add_page(absent, A_PROFILE + 16'(PROFILES * 'h80), 32 * (16 - PROFILES));
      add_neighbours(neighbours);

      read_words(profiles);
      sweep_words(low, 1);
      sweep_words(queues, 2, 1);
      shuffle_words(queues);
      queues = queues[0:63];
      sweep_words(queues, 1, 1, 2);
      sweep_words(profiles, 2);
      sweep_entries();
      sweep_words(absent, 1);
      sweep_words(neighbours, 1);

      // weights again, after the writes to every other page
      for (int p = 0; p < 16; p++) void'(axi_push(0, A_PROFILE + 16'(p * 'h80 + 'h60), 0, 0));
      axi_settle();

      // reset values
      core_reset(3);
      wait_ready();
      read_words(low);
      read_words(profiles);
    endtask

    // ========================================================================
    // Weights seen by the average
    // ========================================================================

    // The mark probability follows the average closely (PMAX at full scale,
    // MIN 0, SHIFT 9), so every weight leaves its own mark pattern.
    task weight_bursts();
      int queue_of [2] = '{8'h3A, 8'hC5};

      for (int l = 0; l < 2; l++) manual[l] = 1;
      set_pool(0, 100000);
      for (int p = 0; p < PROFILES; p++) begin
        set_entry(p, 0, 0, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'hFFFF, 0, 9, 0, 0, 0);
        set_weight(p, rand_range(0, 9));
      end
      for (int round = 0; round < PROFILES / 2; round++) begin
        int marked_before = marked;
        for (int l = 0; l < 2; l++) set_queue_profile(l, queue_of[l], 2 * round + l);
        run(2);

        // fill to about 120 cells, then hold the occupancy there
        for (int i = 0; i < 240; i++) begin
          for (int l = 0; l < 2; l++) begin
            put_req(l, queue_of[l], (i < 25) ? 4 : rand_range(2, 6), R_NONE);
            if (i >= 31) void'(put_deq(l, queue_of[l]));
          end
          tick();
        end
        run(LATENCY + 2);
        if (marked == marked_before || marked - marked_before == 480)
          fail($sformatf("weight round %0d: %0d of 480 packets marked", round, marked - marked_before));
        empty_queue(queue_of[0]);
        empty_queue(queue_of[1]);
        run(4);
      end
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain_and_check();
    endtask

    // ========================================================================
    // Counter climbs
    // ========================================================================

    int          poll_step;

    // one counter read whenever the read channel is idle, compared by the model
    function void poll_counters(int g, bit headroom);
      logic [15:0] counter = headroom ? A_INGRESS_HEADROOM : A_INGRESS_SHARED;
      logic [15:0] addr;
      if (read_queue.size() > 0 || rd_id >= 0) return;
      case (poll_step % 8)
        0, 3:    addr = counter + 16'(4 * g);
        1:       addr = counter + 16'(4 * ((g + 63) % 64));
        2:       addr = A_ERRORS;
        4:       addr = headroom ? A_HDRM_POOL_USAGE : A_POOL_USAGE + 16'(4 * (g % 4));
        5:       addr = A_PORT_COUNT_A + 16'(4 * (g % 16));
        6:       addr = A_PORT_COUNT_B + 16'(4 * (g % 16));
        default: addr = (g < 32) ? A_XOFF_LOW : A_XOFF_HIGH;
      endcase
      poll_step++;
      void'(axi_push(0, addr, 0, 0));
    endfunction

    function void deq_oldest(int l);
      deq_drv[l] = buffered[l].pop_front();
      deq_hold[l] = deq_drv[l];
      deq_from_buffer[l] = 1;
    endfunction

    // Each group in turn takes about target cells of 36-cell lossless packets
    // from both lanes and gives them back while the next group climbs.
    task climb_groups(bit headroom, int target);
      int per_lane = (target + 71) / 72;
      int peak [64] = '{default: 0};

      for (int l = 0; l < 2; l++) manual[l] = 1;
      poll_step = 0;
      wr(A_ERRORS, 'hFF);
      for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
      set_pool(3, headroom ? 0 : FULL_SCALE);
      if (!headroom) for (int k = 0; k < 3; k++) set_pool(k, FULL_SCALE);
      set_shared(FULL_SCALE, headroom ? target - 200 : 0, 0, 3, 0, 0);
      run(8);

      for (int g = 0; g < 64; g++) begin
        // Every pool climbs in turn. The XOFF pool is one that no group
        // charges at the time, so that no group pauses.
        if (!headroom) begin
          set_entry_control(0, 0, 0, 0, 0, g % 4);
          wr(A_XOFF_CONFIG, ((g + 2) % 4) << 4);
        end
        for (int i = 0; i < per_lane; i++) begin
          for (int l = 0; l < 2; l++) begin
            put_req(l, 8'(16 * (g % 16) + 4 * l + g / 16), 36, headroom ? NO_EXPECT : R_NONE, 1, g / 2, g[0]);
            if (buffered[l].size() > per_lane) deq_oldest(l);
          end
          poll_counters(g, headroom);
          tick();
          for (int h = (g > 0) ? g - 1 : 0; h <= g; h++) begin
            int count = headroom ? model.ingress_headroom(h) : model.ingress_shared(h);
            if (count > peak[h]) peak[h] = count;
          end
        end
      end
      while (buffered[0].size() + buffered[1].size() + pending[0].size() + pending[1].size() > 0) begin
        int count;
        for (int l = 0; l < 2; l++) if (buffered[l].size() > 0) deq_oldest(l);
        poll_counters(63, headroom);
        tick();
        count = headroom ? model.ingress_headroom(63) : model.ingress_shared(63);
        if (count > peak[63]) peak[63] = count;
      end
      foreach (peak[g])
        if (peak[g] <= 65536 + 128)
          fail($sformatf("group %0d climbed to %0d cells only", g, peak[g]));
      run(4);
      axi_settle();
      for (int l = 0; l < 2; l++) manual[l] = 0;
    endtask

    // ========================================================================
    // Group counts falling across a multiple of 128
    // ========================================================================

    // A one-cell packet of a group is charged at the edge at which a 36-cell
    // packet of the same group leaves, so the engine of an enqueue slot takes
    // a net change of -35. The climbs never give an enqueue slot a fall,
    // because all their packets carry 36 cells. Step k first sets the count to
    // 128 * 2^k + 16, so the fall borrows through k upper bits.
    task group_borrows(bit headroom);
      int          g = headroom ? 45 : 18;
      logic [7:0]  queue [2] = '{8'h6A, 8'h6B};
      logic [15:0] counter = (headroom ? A_INGRESS_HEADROOM : A_INGRESS_SHARED) + 16'(4 * g);

      for (int l = 0; l < 2; l++) manual[l] = 1;
      for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
      for (int k = 0; k < 4; k++) set_pool(k, (headroom && k == 3) ? 0 : FULL_SCALE);
      set_shared(FULL_SCALE, FULL_SCALE, 0, 3, 0, 0);
      run(8);

      for (int k = 0; k < 10; k++) begin
        int owner  = k % 2;
        int leaver = (k / 2) % 2;
        int count  = headroom ? model.ingress_headroom(g) : model.ingress_shared(g);
        int need   = (128 << k) + 16 - count;

        // climb to the step
        while (need > 0) begin
          for (int l = 0; l < 2; l++)
            if (need > 0) begin
              int cells = (need > 36) ? 36 : need;
              put_req(l, queue[l], cells, R_NONE, 1, g / 2, g[0]);
              need -= cells;
            end
          tick();
        end
        run(LATENCY + 2);

        // charge and release at one edge
        put_req(owner, queue[owner], 1, R_NONE, 1, g / 2, g[0]);
        tick();
        run(LATENCY - 2);
        void'(put_deq(leaver, queue[leaver], 36));
        tick();
        run(LATENCY + 2);

        count = headroom ? model.ingress_headroom(g) : model.ingress_shared(g);
        if (count != (128 << k) - 19)
          fail($sformatf("bench: group %0d holds %0d cells after step %0d", g, count, k));
        check_counter(counter, count, $sformatf("%s[%0d]", headroom ? "INGRESS_HEADROOM" : "INGRESS_SHARED", g), 0);
        if (headroom) check_counter(A_HDRM_POOL_USAGE, model.hdrm_pool_usage(), "HDRM_POOL_USAGE", 0);
        else check_counter(A_POOL_USAGE, model.pool_usage(0), "POOL_USAGE[0]", 0);
      end
      for (int l = 0; l < 2; l++) manual[l] = 0;
    endtask

    // ========================================================================
    // XOFF hysteresis probes
    // ========================================================================

    // lossless packets that raise the shared count of every group by the same amount
    task fill_groups(int cells);
      int left [64];
      bit busy = 1;
      foreach (left[g]) left[g] = cells;
      while (busy) begin
        busy = 0;
        for (int l = 0; l < 2; l++)
          for (int g = l; g < 64; g += 2)
            if (left[g] > 0) begin
              int n = (left[g] > 36) ? 36 : left[g];
              put_req(l, g, n, R_NONE, 1, g / 2, g[0]);
              left[g] -= n;
              busy = 1;
              break;
            end
        if (busy) tick();
      end
      run(LATENCY + 4);
    endtask

    // For each bit k of shared + hysteresis, the threshold is placed where that
    // bit alone decides between holding and clearing XOFF: T = S with bit k
    // set, T = S + 1 with bit k clear. T goes to 0 first so that every group
    // starts paused.
    task xoff_probes(int level);
      for (int k = 0; k < 18; k++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          int sum, threshold;
          if (k == 17 && polarity) begin
            // a sum of 2^17 or more holds whatever the threshold
            if (level == 0) continue;
            sum = rand_range(FULL_SCALE + 1, level + FULL_SCALE);
            threshold = FULL_SCALE;
          end else begin
            do begin
              sum = rand_range(level + 1, FULL_SCALE - 1);
              if (polarity) sum |= (1 << k);
              else sum &= ~(1 << k);
            end while (sum <= level || sum >= FULL_SCALE);
            threshold = polarity ? sum : sum + 1;
          end
          set_pool(3, 0);
          wr(A_XOFF_HYSTERESIS, sum - level);
          if (seen_xoff !== '1) fail($sformatf("pfc_xoff 0x%016h with a threshold of 0", seen_xoff));
          set_pool(3, threshold);
          run(6);
          if (seen_xoff !== (polarity ? '1 : '0))
            fail($sformatf("pfc_xoff 0x%016h with shared %0d, hysteresis %0d and threshold %0d", seen_xoff, level,
                           sum - level, threshold));
        end
    endtask

    task test_xoff_hysteresis();
      int levels [3] = '{0, 'h1555, 'h2AAA};
      for (int l = 0; l < 2; l++) manual[l] = 1;
      for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
      set_shared(1000, 1000, 0, 3, 0, 0);
      for (int i = 0; i < 3; i++) begin
        set_pool(3, FULL_SCALE);
        wr(A_XOFF_HYSTERESIS, 0);
        run(6);
        if (i > 0) fill_groups(levels[i] - levels[i - 1]);
        xoff_probes(levels[i]);
      end
      set_pool(3, FULL_SCALE);
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain_and_check();
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task test_workload();
      int window = 3000;
      real start_ns, end_ns;
      logic [15:0] poll [6] = '{A_POOL_USAGE, A_HDRM_POOL_USAGE, A_XOFF_LOW, A_XOFF_HIGH, A_PORT_COUNT_A + 16'h14,
                                A_INGRESS_SHARED + 16'h10};

      bring_up();
      config_standard();
      set_shared(3000, 300, 8, 0, 40, 1);
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        port_high[l] = 15;
        p_deq[l] = 15;
      end
      run(600);

      for (int l = 0; l < 2; l++) p_deq[l] = 100;
      window_first = edge_no + 1;
      window_last  = edge_no + window;
      start_ns = $realtime;
      for (int i = 0; i < window; i++) begin
        if (i % 48 == 0 && read_queue.size() == 0) void'(axi_push(0, poll[(i / 48) % 6], 0, 0));
        if (i == 1000) void'(axi_push(1, entry_address(0, 0, 'h08), 200, 4'hF));
        if (i == 2000) void'(axi_push(1, A_XOFF_HYSTERESIS, 60, 4'hF));
        tick();
      end
      end_ns = $realtime;
      for (int l = 0; l < 2; l++) p_req[l] = 0;
      run(LATENCY + 2);

      $display("workload: %0d responses for %0d requests taken in %0d cycles, %0d dequeues, %0d cancelled",
               window_responses, window_takes, window, window_deqs, cancelled);
      $display("workload: admitted %0d marked %0d headroom %0d; drops wred %0d queue %0d port %0d pool %0d headroom %0d illegal %0d",
               admitted, marked, hdrm_admits, reason_count[1], reason_count[2], reason_count[3], reason_count[4],
               reason_count[5], reason_count[6]);
      if (window_takes != 2 * window) fail($sformatf("only %0d requests taken in the %0d-cycle window", window_takes,
                                                     window));
      $display("FIGURE decisions_per_cycle %0.3f", real'(window_responses) / real'(window));
      $display("FIGURE max_latency_cycles %0d", max_latency);
      $display("FIGURE workload_start_ns %0.3f", start_ns);
      $display("FIGURE workload_end_ns %0.3f", end_ns);

      drain_and_check();
    endtask

    // ========================================================================
    // Test: ordering of requests and dequeue updates
    // ========================================================================

    task test_ordering();
      int qa = 8'h12, qb = 8'h13, qc = 8'h24, qd = 8'h30, qe = 8'h31;

      bring_up();
      for (int l = 0; l < 2; l++) manual[l] = 1;

      // queue limit of 16 cells while POOL_USAGE[0] stays below 512
      probe_limit = 16;
      set_pool(0, 66048);
      set_shared(1000, 100, 0, 0, 0, 0);
      for (int c = 0; c < 3; c++) set_entry_control(0, c, 0, 0, 12, 0);
      set_entry(1, 0, 'h1FFFF, 6, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 12, 0);
      set_weight(1, 0);
      set_entry(2, 0, 2, 9, 'h1FFFF, 'h1FFFF, 'h8000, 0, 1, 0, 12, 0);
      set_weight(2, 2);
      for (int l = 0; l < 2; l++) begin
        set_queue_profile(l, qd, 1);
        set_queue_profile(l, qe, 2);
      end
      run(4);

      // back-to-back requests to one queue
      for (int i = 0; i < 17; i++) begin
        for (int l = 0; l < 2; l++) put_counted(l, qa, 1);
        tick();
      end
      for (int i = 0; i < 5; i++) begin
        for (int l = 0; l < 2; l++) put_counted(l, qb, (i < 3) ? 5 : 5 - i);
        tick();
      end
      for (int i = 0; i < 16; i++) begin
        for (int l = 0; l < 2; l++) put_counted(l, qc, 1);
        tick();
      end
      run(6);
      probe(qa);
      probe(qb);
      probe(qc);

      // A-B-A
      deq_both(qa, 1); tick();
      deq_both(qb);    tick();
      deq_both(qa, 1); tick();
      probe(qa);
      probe(qb);

      // A-B-C-A
      deq_both(qa, 1); tick();
      deq_both(qb);    tick();
      deq_both(qc, 1); tick();
      deq_both(qa, 1); tick();
      probe(qa);
      probe(qb);
      probe(qc);

      // A-A
      deq_both(qa, 1); tick();
      deq_both(qa, 1); tick();
      probe(qa);

      // round robin over two queues of 1-cell packets
      for (int i = 0; i < 8; i++) begin
        deq_both((i % 2) ? qc : qa, 1);
        tick();
      end
      probe(qa);
      probe(qc);

      // request and dequeue of one queue at the same edge, then at the following edges
      for (int l = 0; l < 2; l++) begin
        put_counted(l, qa, 1);
        void'(put_deq(l, qa, 1));
      end
      tick();
      for (int l = 0; l < 2; l++) put_counted(l, qa, 1);
      tick();
      run(6);
      for (int gap = 1; gap <= 5; gap++) begin
        deq_both(qa, 1);
        tick();
        run(gap - 1);
        for (int l = 0; l < 2; l++) put_counted(l, qa, 1);
        tick();
        run(6);
      end
      probe(qa);

      // both directions on one queue in every cycle
      for (int i = 0; i < 24; i++) begin
        for (int l = 0; l < 2; l++) begin
          put_counted(l, qa, 1);
          void'(put_deq(l, qa, 1));
        end
        tick();
      end
      run(6);
      probe(qa);

      // dequeue pairs across queues of one memory word, then reads of both
      for (int i = 0; i < 6; i++) begin
        deq_both(qa, 1);
        for (int l = 0; l < 2; l++) put_counted(l, qb, 1);
        tick();
        deq_both(qb);
        for (int l = 0; l < 2; l++) put_counted(l, qa, 1);
        tick();
      end
      run(6);
      probe(qa);
      probe(qb);

      // average of back-to-back requests
      for (int i = 0; i < 20; i++) begin
        for (int l = 0; l < 2; l++) begin
          put_counted(l, (i < 10) ? qd : qe, 1);
          if (i >= 12) void'(put_deq(l, qd, 1));
        end
        tick();
      end
      run(6);

      for (int q = 0; q < 256; q++) empty_queue(q);
      run(6);
      probe(qa);
      probe(qd);
      empty_queue(qa);
      empty_queue(qd);
      drain_and_check();

      // a CONTROL write under full traffic
      avg_restart_switch();
    endtask

    // ========================================================================
    // Test: register map and configuration changes under traffic
    // ========================================================================

    task test_config();
      logic [1:0] resp;

      bring_up();

      // register map
      expect_read(A_ID, ID_VALUE);
      expect_read(A_PARAMS, PROFILES);
      expect_read(A_STATUS, 3);
      expect_read(A_ERRORS, 0);
      expect_write_resp(A_ID, 32'h1234, SLVERR);
      expect_write_resp(A_POOL_USAGE, 32'h1234, SLVERR);
      expect_write_resp(16'h0038, 32'h1234, SLVERR);
      expect_read(16'h0038, 0, SLVERR);
      expect_read(16'h0508, 0, SLVERR);
      expect_read(A_PROFILE + 16'(PROFILES * 'h80), 0, SLVERR);
      expect_write_resp(A_PROFILE + 16'(PROFILES * 'h80), 32'h5, SLVERR);
      expect_read(16'hFFFC, 0, SLVERR);
      expect_read(entry_address(3, 0, 'h18), 0, SLVERR);
      expect_read(entry_address(0, 0, 'h00), 'h1FFFF);
      expect_read(entry_address(PROFILES - 1, 2, 'h0C), 'h1FFFF);
      expect_read(entry_address(PROFILES - 1, 2, 'h14), 0);
      wr(A_QUEUE_PROFILE_A + 16'h0010, PROFILES - 1);
      expect_write_resp(A_QUEUE_PROFILE_A + 16'h0010, PROFILES, index_resp(PROFILES));
      expect_read(A_QUEUE_PROFILE_A + 16'h0010, (index_resp(PROFILES) == OKAY) ? PROFILES & 'hF : PROFILES - 1);
      wr(A_QUEUE_PROFILE_A + 16'h0010, 0);

      // byte strobes and unused bits
      wr(A_POOL_SIZE + 8, 32'h0001ABCD);
      axi_write(A_POOL_SIZE + 8, 32'h00005500, resp, 4'b0010);
      expect_read(A_POOL_SIZE + 8, 32'h000155CD);
      axi_write(A_POOL_SIZE + 8, 32'h00FE0000, resp, 4'b0100);
      expect_read(A_POOL_SIZE + 8, 32'h000055CD);
      axi_write(A_POOL_SIZE + 8, 32'hFFFFFFFF, resp, 4'b0000);
      expect_read(A_POOL_SIZE + 8, 32'h000055CD);
      wr(A_XOFF_CONFIG, 32'hFFFFFFFF);
      expect_read(A_XOFF_CONFIG, 32'h3F);
      wr(A_PORT_ALPHA, 32'hFFFFFFFF);
      expect_read(A_PORT_ALPHA, 32'hF);
      wr(A_PROFILE + 16'h0060, 32'hFFFFFFFF);
      expect_read(A_PROFILE + 16'h0060, 32'hF);
      wr(entry_address(4, 1, 'h10), 32'hFFFFFFFF);
      expect_read(entry_address(4, 1, 'h10), 32'hFFFFFFFF);
      wr(entry_address(4, 1, 'h14), 32'hFFFFFFFF);
      expect_read(entry_address(4, 1, 'h14), 32'h00003FFF);
      wr(A_QUEUE_PROFILE_B + 16'h03FC, PROFILES - 1);
      expect_read(A_QUEUE_PROFILE_B + 16'h03FC, PROFILES - 1);
      wr(A_QUEUE_PROFILE_B + 16'h03FC, 0);

      test_control_register();
      sweep_register_map();
      weight_bursts();

      // configuration changes while packets are buffered
      config_standard();
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_deq[l] = 40;
        p_lossless[l] = 30;
        port_high[l] = 7;
      end
      run(400);
      axi_random_timing = 1;
      set_queue_profile(0, 8'h05, 3);
      run(40);
      set_entry_control(1, 0, 2, 3, 3, 2);
      set_entry_control(1, 1, 2, 3, 3, 3);
      run(40);
      set_queue_profile(1, 8'h85, 0);
      set_pool(0, 200);
      run(80);
      set_pool(0, 20000);
      set_pool(3, 131071);
      wr(A_PORT_ALPHA, 3);
      run(40);
      wr(A_PORT_ALPHA, 0);
      set_shared(500, 40, 2, 3, 20, 0);
      run(80);
      set_weight(0, 0);
      set_weight(3, 15);
      for (int i = 0; i < 12; i++) begin
        set_entry_control(3, 0, 2, 3, (i % 2) ? 0 : 8, 3);
        wr(entry_address(1, 0, 'h04), (i % 2) ? 10 : 1000);
        set_queue_profile(0, 8'h05, (i % 2) ? 3 : 1);
        run(rand_range(0, 5));
      end
      set_shared(3000, 400, 4, 0, 100, 1);
      run(200);
      drain_and_check();

      // limits and table at the profile count
      index_limits();
      profile_walk();
      table_strobes();
    endtask

    // ========================================================================
    // Profile count
    // ========================================================================

    // The queue profile register keeps bits 3 to 0 and refuses an index of
    // NUM_PROFILES or more in them. At 16 profiles no index is refused, and a
    // write of 16 stores index 0 because bit 4 is not a register bit.
    function int index_resp(int value);
      return ((value & 'hF) >= PROFILES) ? SLVERR : OKAY;
    endfunction

    task index_limits();
      int values [6] = '{PROFILES - 1, PROFILES, 15, 'h10 | (PROFILES - 1), 'hFFFFFFF0, PROFILES - 1};
      int queues [3] = '{8'h00, 8'h7E, 8'hFF};

      for (int l = 0; l < 2; l++)
        foreach (queues[i]) begin
          logic [15:0] addr = ((l == 0) ? A_QUEUE_PROFILE_A : A_QUEUE_PROFILE_B) + 16'(4 * queues[i]);
          int          held = model.queue_profile[l][queues[i]];
          foreach (values[k]) begin
            expect_write_resp(addr, values[k], index_resp(values[k]));
            if (index_resp(values[k]) == OKAY) held = values[k] & 'hF;
            expect_read(addr, held);
          end
          wr(addr, 0);
        end
    endtask

    // Every mapped word of the table is written twice with the complement of
    // what it holds, first bytes 0 and 2 in descending order, then bytes 1 and
    // 3 in ascending order, and the table is read back after each pass. Every
    // bit of every gated byte group is thus loaded once and held against new
    // data once, and a write that also reaches another word shows in one of
    // the two orders. The page past the table is written between the passes
    // and must change nothing.
    task table_strobes();
      logic [15:0] words [$];
      logic [15:0] past = A_PROFILE + 16'(PROFILES * 'h80);

      for (int p = 0; p < PROFILES; p++) begin
        for (int c = 0; c < 3; c++)
          for (int w = 0; w < 6; w++) words.push_back(entry_address(p, c, 4 * w));
        words.push_back(A_PROFILE + 16'(p * 'h80 + 'h60));
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int n = 0; n < words.size(); n++) begin
          int i = (pass == 0) ? words.size() - 1 - n : n;
          void'(axi_push(1, words[i], ~model.read_register(words[i]), (pass == 0) ? 4'b0101 : 4'b1010));
          if (write_queue.size() > 256) axi_settle();
        end
        axi_settle();
        read_words(words);
        if (pass == 0) begin
          expect_read(A_PARAMS, PROFILES);
          for (int i = 0; i < 32; i++) begin
            expect_write_resp(past + 16'(4 * i), 32'h5A5A0000 | i, SLVERR);
            expect_read(past + 16'(4 * i), 0, SLVERR);
          end
        end
      end
    endtask

    // ========================================================================
    // Every profile in decisions on both lanes
    // ========================================================================

    // Each profile has its own queue on each lane (lane B counts down from
    // queue 239), and the requests cycle through the colors, lane B sending
    // red as color 3. The mark and drop limits act on the average alone, and
    // for each color they differ from profile to profile. The weight is p mod
    // 3. One-cell lossy requests climb every queue until all colors drop, so
    // each color of each profile must show plain admits, marked admits and
    // WRED drops.
    task profile_walk();
      int queue_of [2][16];

      for (int l = 0; l < 2; l++) manual[l] = 1;
      for (int k = 0; k < 4; k++) set_pool(k, FULL_SCALE);
      set_shared(0, 0, 0, 0, 0, 0);
      for (int p = 0; p < PROFILES; p++) begin
        queue_of[0][p] = 8'h10 + p;
        queue_of[1][p] = 8'hEF - p;
        for (int c = 0; c < 3; c++) begin
          wr(entry_address(p, c, 'h04), 2 + p + 2 * c);
          wr(entry_address(p, c, 'h0C), 8 + p + 2 * c);
          wr(entry_address(p, c, 'h10), 0);
          set_entry_control(p, c, 0, 0, 0, (p + c) % 4);
        end
        set_weight(p, p % 3);
        for (int l = 0; l < 2; l++) set_queue_profile(l, queue_of[l][p], p);
      end
      run(4);

      foreach (walk_outcome[l, q, c]) walk_outcome[l][q][c] = 0;
      walk_record = 1;
      for (int step = 0; step < 20; step++)
        for (int c = 0; c < 3; c++)
          for (int p = 0; p < PROFILES; p++) begin
            for (int l = 0; l < 2; l++)
              put_req(l, queue_of[l][p], 1, NO_EXPECT, 0, p, 0, (l == 1 && c == 2) ? 3 : c);
            tick();
          end
      run(LATENCY + 2);
      walk_record = 0;

      for (int l = 0; l < 2; l++)
        for (int p = 0; p < PROFILES; p++)
          for (int c = 0; c < 3; c++) begin
            int color   = (l == 1 && c == 2) ? 3 : c;
            int outcome = walk_outcome[l][queue_of[l][p]][color];
            if (outcome != 7)
              fail($sformatf("profile walk: lane %s profile %0d color %0d outcomes 0x%0h, not admit, mark and WRED",
                             lane_name(l), p, color, outcome));
          end
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain_and_check();
    endtask

    // CONTROL holds AVG_RESTART alone, resets to 1 at a core reset and keeps
    // its value through an AXI reset
    task test_control_register();
      logic [1:0] resp;

      expect_read(A_CONTROL, 1);
      wr(A_CONTROL, 32'hFFFFFFFE);
      expect_read(A_CONTROL, 0);
      wr(A_CONTROL, 32'hFFFFFFFF);
      expect_read(A_CONTROL, 1);

      // strobes and low address bits
      axi_write(A_CONTROL, 32'h00000000, resp, 4'b1110);
      expect_read(A_CONTROL, 1);
      axi_write(A_CONTROL, 32'hFFFFFF00, resp, 4'b0001);
      expect_read(A_CONTROL, 0);
      axi_write(A_CONTROL, 32'hFFFFFFFF, resp, 4'b1110);
      expect_read(A_CONTROL, 0);
      axi_write(A_CONTROL | 16'h3, 32'h00000001, resp, 4'b0001);
      expect_read(A_CONTROL | 16'h2, 1);

      // resets
      wr(A_CONTROL, 0);
      axi_reset(1);
      expect_read(A_CONTROL, 0);
      core_reset(3);
      wait_ready();
      expect_read(A_CONTROL, 1);
      wr(A_CONTROL, 0);
      core_reset(1);

      // The lanes' ready falls only after the edge that follows the pulse,
      // and the AXI ready outputs one or two edges later still, so a read
      // issued before that would execute inside the reset
      run(1);
      wait_ready();
      expect_read(A_CONTROL, 1);
    endtask

    // ========================================================================
    // Average restart and AVG_RESTART
    // ========================================================================

    // Lossless packets of 36 cells to each queue in turn, on both lanes, then
    // every packet of those queues dequeued, so that each queue is left empty
    // with the average that its last request left
    task fill_and_drain(int first, int count, int packets);
      for (int i = 0; i < packets; i++)
        for (int q = first; q < first + count; q++) begin
          for (int l = 0; l < 2; l++) put_req(l, q, 36, R_NONE, 1, 3, 0);
          tick();
        end
      run(LATENCY + 2);
      for (int q = first; q < first + count; q++) empty_queue(q);
      run(4);
    endtask

    // Drained queues with a high average, at each value of AVG_RESTART and
    // after an underflow. Profile 6 has weight 0 and profile 7 weight 2, and
    // both drop a green packet from an average of 100 and mark from 60.
    task avg_restart_drained();
      logic [31:0] data;
      logic [1:0]  resp;
      int          marks_before;

      for (int l = 0; l < 2; l++) manual[l] = 1;
      for (int k = 0; k < 4; k++) set_pool(k, FULL_SCALE);
      set_shared(4000, 1000, 0, 1, 0, 0);
      for (int c = 0; c < 3; c++) begin
        set_entry(6, c, 'h1FFFF, 60, 'h1FFFF, 100, 0, 0, 0, 0, 0, 0);
        set_entry(7, c, 'h1FFFF, 60, 'h1FFFF, 100, 0, 0, 0, 0, 0, 0);
      end
      set_weight(6, 0);
      set_weight(7, 2);
      for (int l = 0; l < 2; l++)
        for (int q = 8'h60; q < 8'h68; q++) set_queue_profile(l, q, (q < 8'h64) ? 6 : 7);
      fill_and_drain(8'h60, 8, 12);

      // an underflow restarts the average at either value
      for (int restart = 0; restart < 2; restart++) begin
        int q = restart ? 8'h67 : 8'h63;
        wr(A_CONTROL, restart);
        wr(A_ERRORS, 'hFF);
        for (int l = 0; l < 2; l++)
          deq_drv[l] = '{valid: 1, queue: 8'(q), port: 3, lossless: 0, pg: 0, cells: 36, hdrm: 0, pool: 0};
        tick();
        run(2);
        for (int l = 0; l < 2; l++) put_req(l, q, 1, R_NONE);
        tick();
        run(LATENCY + 2);
        axi_read(A_ERRORS, data, resp);
        if (data[7:6] != 2'b11) fail($sformatf("ERRORS is 0x%02h after requests to underflowed queues", data));
      end
      wr(A_ERRORS, 'hFF);

      // AVG_RESTART at 1: the empty queue restarts at 0
      wr(A_CONTROL, 1);
      marks_before = marked;
      for (int l = 0; l < 2; l++) put_req(l, 8'h60, 1, R_NONE);
      tick();
      for (int l = 0; l < 2; l++) put_req(l, 8'h64, 1, R_NONE);
      tick();
      for (int l = 0; l < 2; l++) put_req(l, 8'h66, 1, R_NONE, 1, 3, 0);
      tick();
      run(LATENCY + 2);
      if (marked != marks_before) fail($sformatf("%0d packets marked on restarted queues", marked - marks_before));

      // AVG_RESTART at 0: the empty queue is judged by its stored average,
      // which then falls towards 0 at the weight of the profile
      wr(A_CONTROL, 0);
      for (int l = 0; l < 2; l++) put_req(l, 8'h61, 1, R_WRED);
      tick();
      for (int l = 0; l < 2; l++) put_req(l, 8'h61, 1, R_NONE);
      tick();
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 2; l++) put_req(l, 8'h65, 1, (i < 4) ? R_WRED : R_NONE);
        tick();
      end
      run(LATENCY + 2);
      marks_before = marked;
      for (int l = 0; l < 2; l++) put_req(l, 8'h62, 1, R_NONE, 1, 3, 0);
      tick();
      run(LATENCY + 2);
      if (marked - marks_before != 2)
        fail($sformatf("%0d of 2 lossless packets marked on empty queues with a stored average", marked - marks_before));

      wr(A_CONTROL, 1);
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain_and_check();
    endtask

    // Each request goes to its own drained queue with an average of 108, so
    // that its outcome shows the AVG_RESTART that it used: a lossy packet is
    // dropped as WRED at 0 and admitted at 1, a lossless one is marked at 0.
    // Requests taken at edge t use a CONTROL write that executes at t + 3 or
    // earlier.
    function void check_switch(int first, int count, bit old_value, bit new_value, int start);
      longint at     = model.control_edge;
      bit     old_side = 0;
      bit     new_side = 0;

      if (at <= start) begin
        fail("bench: no CONTROL write executed in the probe window");
        return;
      end
      for (int l = 0; l < 2; l++)
        for (int q = first; q < first + count; q++) begin
          int t;
          bit used;
          int expect_reason;
          bit expect_mark;
          if (!probe_seen[l][q]) begin
            fail($sformatf("lane %s probe of queue %0d has no response", lane_name(l), q));
            continue;
          end
          t    = probe_taken[l][q];
          used = (t + 3 >= at) ? new_value : old_value;
          if (t == at - 4) old_side = 1;
          if (t == at - 3) new_side = 1;
          expect_reason = (probe_lossless[l][q] || used) ? R_NONE : R_WRED;
          expect_mark   = probe_lossless[l][q] && !used;
          if (probe_reason[l][q] != expect_reason || probe_mark[l][q] != expect_mark)
            fail($sformatf("lane %s request taken at edge %0d, CONTROL written at edge %0d: reason %0d mark %0d, expected AVG_RESTART %0d (reason %0d mark %0d)",
                           lane_name(l), t, at, probe_reason[l][q], probe_mark[l][q], used, expect_reason,
                           expect_mark));
        end
      if (!old_side || !new_side) fail($sformatf("bench: no probe taken at edges %0d and %0d", at - 4, at - 3));
    endfunction

    task avg_restart_switch();
      int probes = 20;
      int next   = 0;
      bit value  = 1;

      core_reset(3);
      wait_ready();
      for (int l = 0; l < 2; l++) manual[l] = 1;
      for (int k = 0; k < 4; k++) set_pool(k, FULL_SCALE);
      set_shared(1000, 100, 0, 1, 0, 0);
      for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 60, 'h1FFFF, 100, 0, 0, 0, 0, 0, 0);

      // probe queues 0 to 95 at 108 cells, then drained while one-cell
      // packets build a stock for the dequeue updates
      for (int i = 0; i < 4 * 96; i++) begin
        for (int l = 0; l < 2; l++) put_req(l, i % 96, 36, R_NONE, 1, 5, 1);
        tick();
      end
      for (int i = 0; i < 4 * 96; i++) begin
        for (int l = 0; l < 2; l++) begin
          if (i < 96) put_req(l, 8'hF0 + i % 16, 1, R_NONE);
          deq_oldest(l);
        end
        tick();
      end
      run(4);

      // four writes, each in the middle of its own window of probes
      probe_record = 1;
      for (int toggle = 0; toggle < 4; toggle++) begin
        int first = next;
        int start = edge_no;
        bit old_value = value;
        value = !value;
        for (int i = 0; i < probes; i++) begin
          if (i == 4) void'(axi_push(1, A_CONTROL, 32'(value), 4'hF, toggle % 3, (toggle + 1) % 3, 0));
          for (int l = 0; l < 2; l++) begin
            put_req(l, next, 1, NO_EXPECT, (i + l) % 2, 5, 1);
            deq_oldest(l);
          end
          next++;
          tick();
        end
        axi_settle();
        run(LATENCY + 2);
        check_switch(first, probes, old_value, value, start);
      end
      probe_record = 0;
      drain_and_check();
    endtask

    // ========================================================================
    // Core resets shorter than the minimum
    // ========================================================================

    // One and two reset edges under traffic on both lanes, swept over the
    // cycles of the traffic and of an AXI write. Every admitted packet is
    // marked, and every lossless one is charged to headroom, because pool 3
    // stays at size 0 as the XOFF pool and so holds every group paused.
    task short_resets();
      int w;
      int marks_before;
      int headroom_before;

      for (int i = 0; i < 16; i++) begin
        set_pool(0, 60000);
        set_shared(FULL_SCALE, 4000, 0, 3, 0, 0);
        for (int c = 0; c < 3; c++) set_entry(0, c, 0, 0, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
        for (int l = 0; l < 2; l++) begin
          traffic_realistic(l);
          p_lossless[l] = 50;
          p_deq[l] = 60;
        end
        marks_before = marked;
        headroom_before = hdrm_admits;
        run(30 + i);
        w = axi_push(1, A_HDRM_GROUP_LIMIT, 3000 + i, 4'hF);
        run(i % 8);
        if (marked == marks_before || hdrm_admits == headroom_before)
          fail($sformatf("short reset %0d: no marked or headroom packet before it", i));
        core_reset(1 + i % 2);
        axi_wait(w);
        wait_ready();
      end

      config_standard();
      for (int l = 0; l < 2; l++) traffic_realistic(l);
      run(200);
      drain_and_check();
    endtask

    // ========================================================================
    // Test: core reset under traffic, stray dequeues, saturation
    // ========================================================================

    task test_core_reset();
      logic [31:0] data;
      logic [1:0]  resp;
      int          drops;

      bring_up();
      config_standard();
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_lossless[l] = 25;
        port_high[l] = 7;
      end
      run(300);

      // reset in mid-traffic, requests held valid throughout
      core_reset(5);
      wait_ready();
      run(30);
      config_standard();
      run(100);

      // stray dequeues of packets admitted before the reset, on counters at zero
      for (int l = 0; l < 2; l++) p_req[l] = 0;
      drain();
      wr(A_ERRORS, 32'hFF);
      expect_read(A_ERRORS, 0);
      for (int l = 0; l < 2; l++) stray_left[l] = 40;
      run(60);
      for (int l = 0; l < 2; l++) stray_left[l] = 0;
      run(4);
      axi_read(A_ERRORS, data, resp);
      if (data[5:0] == 0) fail($sformatf("ERRORS is 0x%02h after dequeues on empty counters", data));
      for (int l = 0; l < 2; l++) begin
        p_req[l] = 100;
        p_deq[l] = 50;
      end
      run(200);
      axi_read(A_ERRORS, data, resp);
      if (data[7:6] == 0) fail($sformatf("ERRORS is 0x%02h after requests to underflowed queues", data));
      wr(A_ERRORS, 32'hFF);
      run(100);

      // pool shrunk below its usage
      set_pool(0, 10);
      set_pool(1, 0);
      run(150);
      quiet_check();
      set_pool(0, 20000);
      set_pool(1, 12000);
      run(100);

      // reset with a full buffer
      for (int k = 0; k < 4; k++) set_pool(k, 3000);
      for (int l = 0; l < 2; l++) begin
        p_deq[l] = 0;
        p_lossless[l] = 0;
        cells_mode[l] = 1;
        cells_fixed[l] = 36;
      end
      run(300);
      drops = reason_count[R_QUEUE] + reason_count[R_PORT] + reason_count[R_POOL];
      run(60);
      if (reason_count[R_QUEUE] + reason_count[R_PORT] + reason_count[R_POOL] == drops)
        fail("buffer not full before the reset");
      core_reset(3);
      wait_ready();
      check_counters(1);
      expect_read(A_POOL_SIZE, 0);
      for (int l = 0; l < 2; l++) orphans[l].delete();

      config_standard();
      for (int l = 0; l < 2; l++) traffic_realistic(l);
      run(200);
      drain_and_check();

      // headroom count of every group past 2^16 and back
      climb_groups(1, 66000);
      group_borrows(1);
      drain_and_check();

      // one and two reset edges
      short_resets();
    endtask

    // ========================================================================
    // Test: AXI slave around resets
    // ========================================================================

    task test_axi();
      int          w, r;
      logic [31:0] data;
      logic [1:0]  resp;
      int          slverr_before;

      bring_up();
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_req[l] = 30;
      end

      // access during a core reset stalls until initialization ends
      rst_n_drv = 1'b0;
      run(4);
      w = axi_push(1, A_POOL_SIZE + 4, 1234, 4'hF);
      r = axi_push(0, A_ID, 0, 0);
      run(8);
      rst_n_drv = 1'b1;
      axi_wait(w);
      axi_wait(r);
      if (op_resp[w] != 2'(OKAY)) fail("write held through a core reset not answered OKAY");
      if (op_resp[r] != 2'(OKAY) || op_rdata[r] != ID_VALUE) fail("read held through a core reset went wrong");
      expect_read(A_POOL_SIZE + 4, 1234);

      // access issued in the first cycle in which the lanes are ready
      for (int len = 3; len <= 4; len++) begin
        core_reset(len);
        while (!(seen_ready[0] === 1'b1 && seen_ready[1] === 1'b1)) tick();
        w = axi_push(1, A_HDRM_GROUP_LIMIT, 77 + len, 4'hF);
        r = axi_push(0, A_HDRM_GROUP_LIMIT, 0, 0);
        axi_wait(w);
        axi_wait(r);
        expect_read(A_HDRM_GROUP_LIMIT, 77 + len);
      end

      // transfer accepted just before a core reset
      slverr_before = slverr_seen;
      for (int k = 0; k < 10; k++) begin
        w = axi_push(1, A_POOL_SIZE + 8, 'h100 + k, 4'hF);
        run(k);
        core_reset(3);
        axi_wait(w);
        wait_ready();
        axi_read(A_POOL_SIZE + 8, data, resp);
        if (op_resp[w] == 2'(SLVERR) && data != 0)
          fail($sformatf("write answered SLVERR in a reset changed POOL_SIZE[2] to 0x%0h", data));
        if (data != 0 && data != 'h100 + k) fail($sformatf("POOL_SIZE[2] holds 0x%0h", data));
      end
      if (slverr_seen == slverr_before) fail("no transfer executed in a core reset cycle in the sweep");

      // AXI reset while BVALID is high; the write itself has executed
      wr(A_XOFF_HYSTERESIS, 5);
      w = axi_push(1, A_XOFF_HYSTERESIS, 'h55, 4'hF, 0, 0, 40);
      while (seen_axi.bvalid !== 1'b1) tick();
      run(3);
      axi_reset(1);
      if (!op_aborted[w]) fail("write response accepted across an AXI reset");
      expect_read(A_XOFF_HYSTERESIS, 'h55);

      // AXI reset while RVALID is high
      r = axi_push(0, A_ID, 0, 0, 0, 0, 40);
      while (seen_axi.rvalid !== 1'b1) tick();
      run(2);
      axi_reset(1);
      if (!op_aborted[r]) fail("read response accepted across an AXI reset");
      expect_read(A_ID, ID_VALUE);

      // AXI reset while only the write address is held
      w = axi_push(1, A_XOFF_HYSTERESIS, 'h66, 4'hF, 0, 30, 0);
      run(8);
      axi_reset(1);
      expect_read(A_XOFF_HYSTERESIS, 'h55);

      // read address and write beat at one edge, random timing
      axi_random_timing = 1;
      for (int i = 0; i < 24; i++) begin
        w = axi_push(1, A_HDRM_POOL_SIZE, 100 + i, 4'hF, i % 3, (i / 3) % 3, i % 2);
        r = axi_push(0, (i % 2) ? A_HDRM_POOL_SIZE : A_ID, 0, 0, (i / 2) % 3, 0, i % 3);
        axi_wait(w);
        axi_wait(r);
      end
      axi_random_timing = 0;

      // mixed colors on one queue
      for (int k = 0; k < 4; k++) set_pool(k, 30000);
      set_shared(2000, 300, 4, 0, 50, 1);
      set_entry(0, 0, 60, 200, 100, 400, 'h8000, 'h4000, 1, 2, 1, 0);
      set_entry(0, 1, 20, 80, 40, 160, 'hC000, 'h8000, 1, 1, 2, 1);
      set_entry(0, 2, 5, 20, 10, 40, 'hFFFF, 'hFFFF, 0, 0, 3, 2);
      set_weight(0, 2);
      for (int l = 0; l < 2; l++) begin
        p_req[l] = 100;
        p_deq[l] = 70;
        p_hot[l] = 100;
        hot_queue[l] = 8'h44;
        p_green[l] = 30;
        p_yellow[l] = 25;
        p_red[l] = 25;
        p_lossless[l] = 10;
      end
      run(500);
      drain_and_check();
    endtask

    // ========================================================================
    // Test: resets alone and together, minimum lengths, random start
    // ========================================================================

    task test_resets(bit together);
      int          w, r;
      logic [31:0] data;
      logic [1:0]  resp;

      // minimum resets from whatever state the simulator started in
      if (together) begin
        axi_reset_left = 1;
        core_reset(3);
        while (axi_drv.aresetn == 1'b0) tick();
        wait_ready();
      end else begin
        core_reset(3);
        wait_ready();
        run(5);
        axi_reset(1);
      end
      lanes_enabled = 1;
      expect_read(A_ID, ID_VALUE);

      config_standard();
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_deq[l] = 40;
      end
      run(200);

      // AXI reset alone in mid-traffic, then an access in the first aclk cycle after it
      for (int k = 0; k < 8; k++) begin
        w = axi_push(1, A_XOFF_HYSTERESIS, 'h200 + k, 4'hF);
        run(k);
        axi_reset_left = 1;
        r = axi_push(0, A_XOFF_HYSTERESIS, 0, 0);
        axi_wait(r);
        if (op_rdata[r] != 'h200 + k && op_rdata[r] != ((k == 0) ? 100 : 'h1FF + k))
          fail($sformatf("XOFF_HYSTERESIS reads 0x%0h after an AXI reset in a write", op_rdata[r]));
        wr(A_XOFF_HYSTERESIS, 'h200 + k);
      end
      for (int k = 0; k < 8; k++) begin
        r = axi_push(0, A_POOL_SIZE, 0, 0);
        run(k);
        axi_reset_left = 1;
        w = axi_push(1, A_POOL_SIZE, 20000, 4'hF);
        axi_wait(w);
        if (op_resp[w] != 2'(OKAY)) fail("write in the first aclk cycle after an AXI reset not answered OKAY");
        expect_read(A_POOL_SIZE, 20000);
      end

      // core reset alone at minimum length, swept over a transfer
      for (int k = 0; k < 14; k++) begin
        if (k % 2) w = axi_push(1, A_POOL_SIZE + 12, 'h300 + k, 4'hF);
        else w = axi_push(0, A_ID, 0, 0);
        run(k);
        core_reset(3);
        axi_wait(w);
        wait_ready();
        r = axi_push(0, (k % 2) ? A_POOL_SIZE + 12 : A_ID, 0, 0);
        axi_wait(r);
        if (k % 2 == 0 && op_rdata[r] != ID_VALUE) fail("ID read wrong after a core reset");
        set_pool(0, 20000);
        set_pool(1, 12000);
        run(20);
      end

      // both resets together, swept over a transfer
      for (int k = 0; k < 10; k++) begin
        if (k % 2) w = axi_push(0, A_PARAMS, 0, 0);
        else w = axi_push(1, A_PORT_ALPHA, k, 4'hF);
        run(k);
        axi_reset_left = 1;
        core_reset(3);
        while (axi_drv.aresetn == 1'b0) tick();
        wait_ready();
        expect_read(A_PORT_ALPHA, 0);
        set_pool(0, 20000);
        run(10);
      end

      config_standard();
      run(200);
      drain_and_check();
    endtask

    // ========================================================================
    // Test: field extremes, XOFF, lossless rules, average restart, full scale
    // ========================================================================

    task test_fields();
      logic [31:0] data;
      logic [1:0]  resp;
      int          wred_before, hdrm_before_count, seen_set, marks_before;
      bit          xoff_was;
      int          illegal_cells [4] = '{0, 37, 48, 63};

      bring_up();
      for (int k = 0; k < 4; k++) set_pool(k, 100000);
      set_shared(4000, 1000, 0, 1, 0, 0);
      set_entry(0, 1, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 1);
      set_entry(0, 2, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 2);
      for (int l = 0; l < 2; l++) manual[l] = 1;

      // illegal lengths, color 3 and extreme queue, port and group values
      for (int i = 0; i < 4; i++) begin
        for (int l = 0; l < 2; l++) put_req(l, (i % 2) ? 255 : 0, illegal_cells[i], R_ILLEGAL, i[1], 31 * (i % 2), i[0], i);
        tick();
      end
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 2; l++) put_req(l, (i % 2) ? 255 : 0, (i < 4) ? 1 : 36, NO_EXPECT, i[1], 31 * (i % 2), i[2], 3);
        tick();
      end
      for (int i = 0; i < 4; i++) begin
        for (int l = 0; l < 2; l++) put_req(l, 255, 36, NO_EXPECT, 1, 31, 1, i);
        tick();
      end
      run(8);
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain();

      // counters at zero: dequeues of packets never admitted
      for (int l = 0; l < 2; l++) manual[l] = 1;
      wr(A_ERRORS, 'hFF);
      deq_drv[0] = '{valid: 1, queue: 8'h77, port: 9, lossless: 1, pg: 1, cells: 36, hdrm: 1, pool: 3};
      tick();
      run(4);
      expect_read(A_ERRORS, 32'h1A);
      wr(A_ERRORS, 'hFF);
      deq_drv[1] = '{valid: 1, queue: 8'hF7, port: 31, lossless: 1, pg: 0, cells: 36, hdrm: 0, pool: 2};
      tick();
      run(4);
      expect_read(A_ERRORS, 32'h25);
      wr(A_ERRORS, 'h0F);
      expect_read(A_ERRORS, 32'h20);
      put_req(0, 8'h77, 1, R_NONE);
      put_req(1, 8'hF7, 1, R_NONE);
      tick();
      run(8);
      expect_read(A_ERRORS, 32'hE0);
      wr(A_ERRORS, 'hFF);
      expect_read(A_ERRORS, 0);
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain();

      // lossless packets are never dropped by WRED, queue, port or pool checks
      set_pool(0, 40);
      set_shared(4000, 1000, 0, 1, 0, 15);
      set_entry(0, 0, 0, 0, 0, 0, 'hFFFF, 'hFFFF, 0, 0, 15, 0);
      set_entry(0, 1, 0, 0, 0, 0, 'hFFFF, 'hFFFF, 0, 0, 15, 0);
      set_entry(0, 2, 0, 0, 0, 0, 'hFFFF, 'hFFFF, 0, 0, 15, 0);
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_lossless[l] = 50;
        p_deq[l] = 40;
      end
      run(300);
      if (reason_count[R_WRED] == 0) fail("no WRED drop of a lossy packet with drop_event always set");
      drain();

      // XOFF with hysteresis, and two pauses in succession
      for (int l = 0; l < 2; l++) manual[l] = 1;
      set_pool(0, 4096);
      set_shared(1000, 200, 2, 0, 100, 0);
      set_entry(0, 0, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
      for (int pause = 0; pause < 2; pause++) begin
        hdrm_before_count = hdrm_admits;
        seen_set = 0;
        for (int i = 0; i < 160; i++) begin
          for (int l = 0; l < 2; l++) put_req(l, 8'h20 + i % 8, 8, NO_EXPECT, 1, 3, 1);
          tick();
          if (seen_xoff[7] === 1'b1) seen_set = 1;
        end
        run(8);
        if (!seen_set) fail($sformatf("pause %0d: XOFF of group 7 never set", pause + 1));
        if (hdrm_admits == hdrm_before_count) fail($sformatf("pause %0d: no packet charged to headroom", pause + 1));
        if (reason_count[R_HEADROOM] == 0) fail("group headroom limit never reached");

        // shared packets leave first, so XOFF must hold on the headroom alone
        for (int l = 0; l < 2; l++)
          for (int i = buffered[l].size() - 1; i >= 0; i--)
            if (!buffered[l][i].hdrm) begin
              deq_drv[l] = buffered[l][i];
              buffered[l].delete(i);
              tick();
            end
        run(6);
        if (seen_xoff[7] !== 1'b1) fail("XOFF of group 7 cleared while the group holds headroom");
        for (int l = 0; l < 2; l++) manual[l] = 0;
        drain();
        run(4);
        if (seen_xoff[7] !== 1'b0) fail("XOFF of group 7 still set after the group was emptied");
        for (int l = 0; l < 2; l++) manual[l] = 1;
      end

      // burst, idle period and a single packet: the average restarts at zero
      set_pool(0, 100000);
      set_entry(2, 0, 2, 4, 0, 8, 0, 0, 0, 0, 0, 0);
      set_weight(2, 2);
      for (int l = 0; l < 2; l++) set_queue_profile(l, 8'h40, 2);
      wred_before = reason_count[R_WRED];
      for (int i = 0; i < 40; i++) begin
        for (int l = 0; l < 2; l++) put_req(l, 8'h40, 1);
        tick();
      end
      run(8);
      if (reason_count[R_WRED] == wred_before) fail("burst saw no WRED drop");
      empty_queue(8'h40);
      run(50);
      for (int l = 0; l < 2; l++) put_req(l, 8'h40, 1, R_NONE);
      tick();
      run(8);
      empty_queue(8'h40);

      // Half a count in the average, then weight 0, which must give the
      // occupancy exactly: the rounding term sees no bit above the weight.
      set_entry(5, 0, 'h1FFFF, 6, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
      set_weight(5, 1);
      for (int l = 0; l < 2; l++) set_queue_profile(l, 8'h41, 5);
      marks_before = marked;
      for (int i = 0; i < 4; i++) begin
        if (i == 2) set_weight(5, 0);
        for (int l = 0; l < 2; l++) put_req(l, 8'h41, (i < 2) ? 3 : 1, R_NONE);
        tick();
        run(8);
      end
      if (marked - marks_before != 2)
        fail($sformatf("weight 0 after half a count: %0d of the 2 last packets marked", marked - marks_before));
      for (int l = 0; l < 2; l++) set_queue_profile(l, 8'h41, 0);
      empty_queue(8'h41);

      // counters at full scale; lane B overfills one queue on purpose
      occupancy_clean = 0;
      set_pool(0, 0);
      set_pool(1, 131071);
      set_shared(4000, 1000, 0, 1, 0, 0);
      set_entry(0, 0, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0, 0, 0, 0, 0);
      for (int i = 0; i < 3700; i++) begin
        put_req(0, 8'hF0 + i % 16, 36, R_NONE, 1, (i / 16) % 32, i[0]);
        if (i < 1830) put_req(1, 8'h00, 36, R_NONE, 1, i % 32, 1);
        tick();
      end
      run(8);
      expect_read(A_POOL_USAGE, FULL_SCALE);
      expect_read(A_PORT_COUNT_A + 16'h3C, FULL_SCALE);
      axi_read(A_ERRORS, data, resp);
      if (!data[7]) fail("queue above 65,536 cells not read as an underflow");
      put_req(0, 8'hF3, 36, R_NONE, 1, 5, 0);
      tick();
      run(8);
      expect_read(A_POOL_USAGE, FULL_SCALE);
      for (int l = 0; l < 2; l++) manual[l] = 0;
      drain_and_check();

      // XOFF hysteresis at large values
      test_xoff_hysteresis();

      // shared count of every group past 2^16 and back
      climb_groups(0, 66000);
      group_borrows(0);
      drain_and_check();

      // drained queues with a high average, and underflows
      avg_restart_drained();
    endtask

    // ========================================================================
    // Test: random configuration and traffic
    // ========================================================================

    task random_config();
      for (int k = 0; k < 4; k++) set_pool(k, chance(80) ? rand_range(2000, 60000) : rand_range(0, 131071));
      set_shared(rand_range(0, 6000), rand_range(0, 800), rand_range(0, 8), rand_range(0, 3), rand_range(0, 400),
                 rand_range(0, 4));
      for (int i = 0; i < 6; i++) begin
        int profile = (i == 0) ? 0 : rand_range(1, PROFILES - 1);
        for (int c = 0; c < 3; c++) begin
          int level = rand_range(4, 2000);
          set_entry(profile, c, level / 2, level * 2, level, rand_range(level, level * 8), $urandom % 65536,
                    $urandom % 65536, rand_range(0, 15), rand_range(0, 15), rand_range(0, 8), rand_range(0, 3));
        end
        set_weight(profile, rand_range(0, 15));
      end
      for (int i = 0; i < 24; i++) set_queue_profile(i % 2, $urandom % 256, $urandom % PROFILES);
    endtask

    task random_axi_op();
      logic [15:0] addr;
      int          kind = $urandom % 10;
      case (kind)
        0: addr = A_POOL_SIZE + 16'(4 * ($urandom % 4));
        1: addr = A_POOL_USAGE + 16'(4 * ($urandom % 5));
        2: addr = A_INGRESS_SHARED + 16'(4 * ($urandom % 128));
        3: addr = A_PORT_COUNT_A + 16'(4 * ($urandom % 32));
        4: addr = A_QUEUE_PROFILE_A + 16'(4 * ($urandom % 512));
        5: addr = entry_address($urandom % (PROFILES + 1), $urandom % 4, 4 * ($urandom % 8));
        6: addr = 16'h0020 + 16'(4 * ($urandom % 5));
        7: addr = A_XOFF_LOW + 16'(4 * ($urandom % 3));
        8: addr = 16'($urandom) & 16'hFFFC;
        default: addr = A_ERRORS;
      endcase
      if (chance(30) && kind inside {0, 4, 5, 6, 9, 8})
        void'(axi_push(1, addr, (kind == 0) ? rand_range(0, 60000) : (kind == 4) ? $urandom % 16 :
                       (kind == 9) ? 32'hFF : (kind == 5) ? rand_range(0, 4000) : rand_range(0, 2000),
                       chance(80) ? 4'hF : 4'($urandom)));
      else
        void'(axi_push(0, addr, 0, 0));
    endtask

    task test_random();
      int cycles = 4000;

      bring_up();
      random_config();
      axi_random_timing = 1;
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_req[l]      = rand_range(40, 100);
        p_deq[l]      = rand_range(30, 100);
        p_hot[l]      = rand_range(0, 60);
        hot_queue[l]  = $urandom % 256;
        queue_low[l]  = rand_range(0, 128);
        queue_high[l] = rand_range(queue_low[l], 255);
        port_high[l]  = rand_range(0, 31);
        p_lossless[l] = rand_range(0, 60);
        cells_mode[l] = chance(15) ? 3 : chance(50) ? 0 : 2;
      end
      for (int i = 0; i < cycles; i++) begin
        if (write_queue.size() + read_queue.size() == 0 && chance(15)) random_axi_op();
        if (chance(1) && chance(20)) begin
          for (int l = 0; l < 2; l++) p_deq[l] = rand_range(0, 100);
        end
        if (i == cycles / 2 && chance(50)) begin
          if (chance(50)) axi_reset_left = 1;
          else begin
            core_reset(rand_range(3, 6));
            wait_ready();
            random_config();
            for (int l = 0; l < 2; l++) stray_left[l] = rand_range(0, 3);
          end
        end
        tick();
      end
      axi_random_timing = 0;
      drain_and_check();
    endtask

    // ========================================================================
    // Test: scan capture mode
    // ========================================================================

    // rst_n falls only at an edge without an AXI beat offered, because the
    // specification does not say whether such a beat is taken
    task capture_reset(int cycles);
      int n = 0;
      while (axi_drv.awvalid || axi_drv.wvalid || axi_drv.arvalid) begin
        tick();
        if (++n > 100) begin
          fail("bench: AXI beats offered for 100 cycles before a core reset");
          finish_fail();
        end
      end
      core_reset(cycles);
    endtask

    function void capture_traffic(int cells_mode_value);
      for (int l = 0; l < 2; l++) begin
        traffic_realistic(l);
        p_req[l]        = 80;
        p_deq[l]        = 35;
        p_hot[l]        = 10;
        port_high[l]    = 3;
        p_lossless[l]   = 60;
        cells_mode[l]   = cells_mode_value;
        buffer_limit[l] = 200;
      end
    endfunction

    // Every pool stays at size 0, so that no decision depends on the profile
    // table, whose content capture mode leaves open.
    task test_scan_capture();
      int          w;
      logic [15:0] reads [4] = '{A_ID, A_STATUS, A_HDRM_GROUP_LIMIT, A_INGRESS_HEADROOM + 16'h0004};

      aclken_hold = 1;
      bring_up();

      // aclk gate forced open: beats and an AXI reset at edges with s_axi_aclken low
      aclken_hold = 0;
      run(2);
      w = axi_push(1, A_HDRM_GROUP_LIMIT, 123, 4'hF, 0, 40, 0);
      run(4);
      if (seen_axi.awready !== 1'b0 || seen_axi.arready !== 1'b0 || seen_axi.wready !== 1'b1)
        fail("write address not taken with s_axi_aclken low in capture mode");
      axi_reset(1);
      if (!op_aborted[w]) fail("write address held across an AXI reset with s_axi_aclken low");
      w = axi_push(1, A_HDRM_GROUP_LIMIT, 124, 4'hF, 40, 0, 0);
      run(4);
      if (seen_axi.wready !== 1'b0 || seen_axi.arready !== 1'b0 || seen_axi.awready !== 1'b1)
        fail("write data not taken with s_axi_aclken low in capture mode");
      axi_reset(1);
      run(2);
      if (seen_axi.awready !== 1'b1 || seen_axi.wready !== 1'b1 || seen_axi.arready !== 1'b1)
        fail("AXI ready outputs low after an AXI reset with s_axi_aclken low");

      // issued with s_axi_aclken high, response accepted with it low
      aclken_hold = 1;
      w = axi_push(1, A_HDRM_GROUP_LIMIT, 150, 4'hF, 0, 0, 6);
      while (!(wr_id == w && wr_aw_done && wr_w_done)) tick();
      aclken_hold = 0;
      axi_wait(w);
      run(2);
      aclken_hold = 1;

      // headroom limits, and words whose effect is not judged here
      wr(A_HDRM_POOL_SIZE, 1200);
      wr(A_XOFF_CONFIG, 'h32);
      wr(A_PORT_ALPHA, 2);
      set_queue_profile(0, 8'h05, 3);
      set_weight(2, 5);
      wr(entry_address(1, 0, 'h14), 'h1234);
      foreach (reads[i]) void'(axi_push(0, reads[i], 0, 0));
      axi_settle();

      // lossless traffic charged to headroom, lossy and illegal requests dropped
      capture_traffic(2);
      axi_random_timing = 1;
      run(200);
      void'(axi_push(1, A_HDRM_GROUP_LIMIT, 60, 4'hF));
      run(150);
      void'(axi_push(1, A_HDRM_POOL_SIZE, 250, 4'hF));
      run(150);

      // AXI reset alone at an edge with s_axi_aclken low, traffic untouched
      aclken_hold = 0;
      axi_reset(1);
      run(3);
      aclken_hold = 1;
      capture_traffic(3);
      run(100);

      // core resets of the minimum length and one cycle more in mid-traffic,
      // the last one from the execution edge of a write on
      for (int i = 0; i < 3; i++) begin
        int len = (i == 1) ? 4 : 3;
        if (i == 2) begin
          w = axi_push(1, A_HDRM_POOL_SIZE, 900, 4'hF);
          while (!(wr_id == w && wr_aw_done && wr_w_done)) tick();
        end
        capture_reset(len);
        wait_ready();
        run(20);
        wr(A_HDRM_GROUP_LIMIT, 80 * (i + 1));
        wr(A_HDRM_POOL_SIZE, 400 * (i + 1));
        for (int l = 0; l < 2; l++) stray_left[l] = 2;
        run(150);
      end
      axi_random_timing = 0;
      drain();
    endtask

    // ========================================================================
    // Test: core resets at both phases of aclk
    // ========================================================================

    // whether edge number at, still to come, is an aclk edge; s_axi_aclken
    // toggles in every cycle of this run
    function bit aclk_phase(int at);
      return axi_drv.aclken ^ 1'((at - edge_no - 1) & 1);
    endfunction

    // A transfer issued inside a core reset also executes inside it
    function void check_refused(int id, string what);
      if (id < 0 || !op_in_reset[id]) return;
      inside_reset_beats++;
      if (op_resp[id] != 2'(SLVERR))
        fail($sformatf("%s of 0x%04h taken at an aclk edge ending a cycle of reset or initialization answered %0d",
                       what, op_addr[id], op_resp[id]));
    endfunction

    // Edge e0 first samples rst_n low and e1 first samples it high, so the
    // reset edges are e0 + 2 to L = e1 + 1. Kind 0 offers a write and a read
    // to the idle slave from edge e0 + offer on. Kinds 1 and 2 hold a read
    // address behind a write whose response is pending, and accept the
    // response inside the reset or during initialization. Kind 3 holds a
    // read response into the reset with a write behind it.
    task phase_reset(bit at_aclk, int low_cycles, int kind, int offer = 0);
      int          e0, e1;
      int          w = -1, r = -1, init = -1;
      logic [31:0] value = 'h1000 + 16 * phase_resets + kind;
      logic [31:0] data;
      logic [1:0]  resp;

      axi_settle();
      run(2);

      // responses pending at the reset
      if (kind == 1 || kind == 2) begin
        w = axi_push(1, A_POOL_SIZE + 4, value, 4'hF, 0, 0, 10000);
        r = axi_push(0, A_ID, 0, 0, 0, 0, 0);
        while (seen_axi.bvalid !== 1'b1) tick();
      end else if (kind == 3) begin
        r = axi_push(0, A_ID, 0, 0, 0, 0, 10000);
        while (seen_axi.rvalid !== 1'b1) tick();
      end

      e0 = edge_no + 4;
      if (aclk_phase(e0) != at_aclk) e0++;
      e1 = e0 + low_cycles;
      while (edge_no <= e1 + 60) begin
        if (kind == 0 && edge_no == e0 + offer - 3) begin
          w = axi_push(1, A_POOL_SIZE + 4, value, 4'hF, 0, 0, 0);
          r = axi_push(0, A_ID, 0, 0, 0, 0, 0);
        end
        if (edge_no == e0 - 1) rst_n_drv = 1'b0;
        if (edge_no == e1 - 1) rst_n_drv = 1'b1;
        if (kind == 1 && edge_no == e0 + 1) wr_b_wait = 0;
        if (kind == 2 && edge_no == e1 + 40) wr_b_wait = 0;
        if (kind == 3 && edge_no == e0) w = axi_push(1, A_POOL_SIZE + 4, value, 4'hF, 0, 0, 0);
        if (kind == 3 && edge_no == e0 + 1) rd_r_wait = 0;
        if (kind != 3 && edge_no == e1 + 60) init = axi_push(1, A_POOL_SIZE + 8, value + 'h100, 4'hF, 0, 0, 0);
        tick();
      end
      axi_settle();
      wait_ready();

      // responses
      check_refused(w, "write");
      check_refused(r, "read");
      if ((kind == 1 || kind == 2) && op_resp[r] != 2'(SLVERR))
        fail($sformatf("read address held behind a write answered %0d, issued %s", op_resp[r],
                       (kind == 1) ? "inside the core reset" : "during initialization"));
      if (!(op_resp[r] == 2'(OKAY) && op_rdata[r] == ID_VALUE) && !(op_resp[r] == 2'(SLVERR) && op_rdata[r] == 0))
        fail($sformatf("ID read around a core reset gave 0x%08h resp %0d", op_rdata[r], op_resp[r]));
      if (kind == 3 && op_resp[w] != 2'(OKAY))
        fail($sformatf("write held through a core reset answered %0d", op_resp[w]));
      if (init >= 0 && op_resp[init] != 2'(OKAY))
        fail($sformatf("write presented during initialization answered %0d", op_resp[init]));

      // a refused write leaves the reset value
      axi_read(A_POOL_SIZE + 4, data, resp);
      if (op_resp[w] != 2'(OKAY) && data != 0)
        fail($sformatf("write answered %0d around a core reset left POOL_SIZE[1] at 0x%0h", op_resp[w], data));
      if (kind == 3 && data != value)
        fail($sformatf("write held through a core reset left POOL_SIZE[1] at 0x%0h", data));
      if (init >= 0) expect_read(A_POOL_SIZE + 8, value + 'h100);
      phase_resets++;
    endtask

    // rst_n first sampled low at an aclk edge and between two, for three
    // and four cycles, so that e1 and L + 129 fall at both phases as well
    task test_axi_phase();
      bring_up();
      for (int low_cycles = 3; low_cycles <= 4; low_cycles++)
        for (int at_aclk = 1; at_aclk >= 0; at_aclk--) begin
          for (int offer = 0; offer < 4; offer++)
            if (offer % 2 != at_aclk) phase_reset(at_aclk, low_cycles, 0, offer);
          for (int kind = 1; kind <= 3; kind++) phase_reset(at_aclk, low_cycles, kind);
        end
      $display("axi_phase: %0d core resets, %0d transfers taken at an aclk edge inside one", phase_resets,
               inside_reset_beats);
      if (inside_reset_beats == 0) fail("no AXI transfer taken at an aclk edge inside a core reset");
    endtask

    function void setup();
      if (!$value$plusargs("test=%s", test)) test = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
      if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
      random_start = $test$plusargs("random_start");
      capture      = (test == "scan_capture");
      aclken_hold  = -1;
      together     = $test$plusargs("together");
      void'($urandom(seed));

      model         = new(PROFILES);
      max_cycles    = 300000;
      edge_no       = 0;
      error_count   = 0;
      lanes_enabled = 0;
      op_count      = 0;
      wr_id         = -1;
      rd_id         = -1;
      wr_aw_done    = 0;
      wr_w_done     = 0;
      rd_ar_done    = 0;
      axi_reset_left = 0;
      axi_random_timing = 0;
      slverr_seen   = 0;
      inside_reset_beats = 0;
      phase_resets  = 0;
      responses     = 0;
      admitted      = 0;
      marked        = 0;
      hdrm_admits   = 0;
      cancelled     = 0;
      max_latency   = 0;
      window_first  = -1;
      window_last   = -2;
      window_responses = 0;
      window_takes  = 0;
      window_deqs   = 0;
      probe_limit   = 16;
      occupancy_clean = 1;
      last_aclk     = 0;
      gate_lanes_up = 1;
      axi_reset_edge = 0;
      prev_axi_known = 0;
      prev_core_known = 0;
      axi_sampled   = 0;
      foreach (reason_count[i]) reason_count[i] = 0;
      foreach (hdrm_shadow[g]) begin
        hdrm_shadow[g] = 0;
        hdrm_before[g] = 0;
        hdrm_add[g] = 0;
        hdrm_sub[g] = 0;
      end
      foreach (occ[l, q]) occ[l][q] = 0;
      probe_record  = 0;
      walk_record   = 0;
      foreach (probe_seen[l, q]) probe_seen[l][q] = 0;
      for (int l = 0; l < 2; l++) begin
        req_drv[l] = '0;
        deq_drv[l] = '0;
        deq_hold[l] = '0;
        deq_from_buffer[l] = 0;
        seen_ready[l] = 1'b0;
        prev_ready[l] = 1'b0;
        seen_rsp[l] = '0;
        last_low_edge[l] = 0;
        stray_left[l] = 0;
        req_expect[l] = NO_EXPECT;
        takes[l] = 0;
        deqs[l] = 0;
        traffic_realistic(l);
        p_req[l] = 0;
        p_deq[l] = 0;
      end
      seen_xoff = '0;
      prev_xoff = '0;
      seen_axi  = '0;
      prev_axi  = '0;

      axi_drv         = '0;
      axi_drv.aclken  = 1'b0;
      axi_drv.aresetn = random_start ? 1'b1 : 1'b0;
      axi_drv.wstrb   = 4'hF;
      rst_n_drv       = random_start ? 1'b1 : 1'b0;
      scan_mode_drv   = capture;

    endfunction

    task main();
      $display("louise_aqm_tb: test %s seed %0d period %0.3f ns random start %0d resets together %0d", test, seed,
               period_ns, random_start, together);
      case (test)
        "workload":   test_workload();
        "ordering":   test_ordering();
        "config":     test_config();
        "core_reset": test_core_reset();
        "axi":        test_axi();
        "resets":     test_resets(together);
        "fields":     test_fields();
        "random":
          // Each round begins with both resets and draws from seed + round.
          // The queue state that stray dequeues left is cleared by that reset.
          for (int round = 0; round < rounds; round++) begin
            if (round > 0) begin
              void'($urandom(seed + round));
              occupancy_clean = 1;
              $display("louise_aqm_tb: round %0d seed %0d", round, seed + round);
            end
            test_random();
          end
        "scan_capture": test_scan_capture();
        "axi_phase":  test_axi_phase();
        default: begin
          fail({"unknown test ", test});
          finish_fail();
        end
      endcase
      run(10);

      $display("louise_aqm_tb: %0d cycles, %0d responses (%0d admitted, %0d marked, %0d headroom), %0d cancelled",
               edge_no, responses, admitted, marked, hdrm_admits, cancelled);
      $display("FIGURE cycles %0d", edge_no);
      if (error_count > 0) finish_fail();
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage

module louise_aqm_tb;

  import aqm_model_pkg::*;
  import louise_aqm_tb_pkg::*;

  // ==========================================================================
  // Clock, stimulus and DUT
  // ==========================================================================

  louise_aqm_bench bench;
  logic        clk;
  logic        rst_n_drv;
  logic        scan_mode_drv;
  req_t        req_drv [2];
  deq_t        deq_drv [2];
  axi_in_t     axi_drv;

  wire         a_ready, b_ready;
  wire         a_rsp_valid, a_rsp_admit, a_rsp_mark, a_rsp_hdrm;
  wire  [1:0]  a_rsp_pool;
  wire  [2:0]  a_rsp_reason;
  wire         b_rsp_valid, b_rsp_admit, b_rsp_mark, b_rsp_hdrm;
  wire  [1:0]  b_rsp_pool;
  wire  [2:0]  b_rsp_reason;
  wire  [63:0] pfc_xoff;
  wire  [7:0]  scan_out;
  wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire  [1:0]  s_axi_bresp, s_axi_rresp;
  wire  [31:0] s_axi_rdata;

  louise_aqm dut (
    .clk             (clk),
    .rst_n           (rst_n_drv),
    .scan_mode       (scan_mode_drv),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),

    .a_ready         (a_ready),
    .a_req_valid     (req_drv[0].valid),
    .a_req_queue     (req_drv[0].queue),
    .a_req_port      (req_drv[0].port),
    .a_req_lossless  (req_drv[0].lossless),
    .a_req_pg        (req_drv[0].pg),
    .a_req_color     (req_drv[0].color),
    .a_req_cells     (req_drv[0].cells),
    .a_deq_valid     (deq_drv[0].valid),
    .a_deq_queue     (deq_drv[0].queue),
    .a_deq_port      (deq_drv[0].port),
    .a_deq_lossless  (deq_drv[0].lossless),
    .a_deq_pg        (deq_drv[0].pg),
    .a_deq_cells     (deq_drv[0].cells),
    .a_deq_hdrm      (deq_drv[0].hdrm),
    .a_deq_pool      (deq_drv[0].pool),
    .a_rsp_valid     (a_rsp_valid),
    .a_rsp_admit     (a_rsp_admit),
    .a_rsp_mark      (a_rsp_mark),
    .a_rsp_hdrm      (a_rsp_hdrm),
    .a_rsp_pool      (a_rsp_pool),
    .a_rsp_reason    (a_rsp_reason),

    .b_ready         (b_ready),
    .b_req_valid     (req_drv[1].valid),
    .b_req_queue     (req_drv[1].queue),
    .b_req_port      (req_drv[1].port),
    .b_req_lossless  (req_drv[1].lossless),
    .b_req_pg        (req_drv[1].pg),
    .b_req_color     (req_drv[1].color),
    .b_req_cells     (req_drv[1].cells),
    .b_deq_valid     (deq_drv[1].valid),
    .b_deq_queue     (deq_drv[1].queue),
    .b_deq_port      (deq_drv[1].port),
    .b_deq_lossless  (deq_drv[1].lossless),
    .b_deq_pg        (deq_drv[1].pg),
    .b_deq_cells     (deq_drv[1].cells),
    .b_deq_hdrm      (deq_drv[1].hdrm),
    .b_deq_pool      (deq_drv[1].pool),
    .b_rsp_valid     (b_rsp_valid),
    .b_rsp_admit     (b_rsp_admit),
    .b_rsp_mark      (b_rsp_mark),
    .b_rsp_hdrm      (b_rsp_hdrm),
    .b_rsp_pool      (b_rsp_pool),
    .b_rsp_reason    (b_rsp_reason),

    .pfc_xoff        (pfc_xoff),
    .s_axi_aclken    (axi_drv.aclken),
    .s_axi_aresetn   (axi_drv.aresetn),
    .s_axi_awvalid   (axi_drv.awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (axi_drv.awaddr),
    .s_axi_wvalid    (axi_drv.wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (axi_drv.wdata),
    .s_axi_wstrb     (axi_drv.wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (axi_drv.bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (axi_drv.arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (axi_drv.araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (axi_drv.rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Drives move a quarter period after the falling edge, once the test code has set them.
  task automatic apply_drives();
    rst_n_drv     = bench.rst_n_drv;
    scan_mode_drv = bench.scan_mode_drv;
    req_drv       = bench.req_drv;
    deq_drv       = bench.deq_drv;
    axi_drv       = bench.axi_drv;
  endtask

  initial begin
    bench = new();
    bench.setup();
    apply_drives();
    clk = 1'b0;
    fork
      forever #(bench.period_ns / 2.0) clk = ~clk;
      begin
        #(bench.period_ns / 4.0);
        apply_drives();
        forever begin
          @(posedge clk);
          bench.at_posedge();
          @(negedge clk);
          bench.sample_outputs(a_ready, b_ready,
                               '{a_rsp_valid, a_rsp_admit, a_rsp_mark, a_rsp_hdrm, a_rsp_pool, a_rsp_reason},
                               '{b_rsp_valid, b_rsp_admit, b_rsp_mark, b_rsp_hdrm, b_rsp_pool, b_rsp_reason},
                               pfc_xoff,
                               '{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                 s_axi_rvalid, s_axi_rdata, s_axi_rresp});
          bench.at_negedge();
          #(bench.period_ns / 4.0);
          apply_drives();
        end
      end
    join_none
    bench.main();
  end

endmodule
