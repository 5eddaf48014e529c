// ============================================================================
// louise_aqm_directed_tb.sv  Directed testbench of Louise-AQM
// ============================================================================

`timescale 1ns/1ps

module louise_aqm_directed_tb;

  import aqm_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LATENCY    = 6;
  localparam int PROFILES   = louise_aqm_tb_config_pkg::NUM_PROFILES;
  localparam int FULL_SCALE = 131071;
  localparam int MAX_CYCLES = 12000 + 1000 * PROFILES;
  localparam int WAIT_LIMIT = 400;

  localparam int R_NONE     = 0;
  localparam int R_HEADROOM = 5;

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
  localparam logic [15:0] A_XOFF_LOW         = 16'h0500;
  localparam logic [15:0] A_QUEUE_PROFILE_A  = 16'h1000;
  localparam logic [15:0] A_QUEUE_PROFILE_B  = 16'h1400;
  localparam logic [15:0] A_PROFILE          = 16'h2000;

  // ==========================================================================
  // Clock, drives and DUT
  // ==========================================================================

  real         period_ns;
  string       test;
  logic        clk;

  // set by the test code after a falling edge, applied a quarter period later
  logic        rst_n_drv;
  logic        scan_mode_drv;
  req_t        req_drv [2];
  deq_t        deq_drv [2];
  axi_in_t     axi_drv;

  logic        rst_n_pin;
  logic        scan_mode_pin;
  req_t        req_pin [2];
  deq_t        deq_pin [2];
  axi_in_t     axi_pin;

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
    .rst_n           (rst_n_pin),
    .scan_mode       (scan_mode_pin),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),

    .a_ready         (a_ready),
    .a_req_valid     (req_pin[0].valid),
    .a_req_queue     (req_pin[0].queue),
    .a_req_port      (req_pin[0].port),
    .a_req_lossless  (req_pin[0].lossless),
    .a_req_pg        (req_pin[0].pg),
    .a_req_color     (req_pin[0].color),
    .a_req_cells     (req_pin[0].cells),
    .a_deq_valid     (deq_pin[0].valid),
    .a_deq_queue     (deq_pin[0].queue),
    .a_deq_port      (deq_pin[0].port),
    .a_deq_lossless  (deq_pin[0].lossless),
    .a_deq_pg        (deq_pin[0].pg),
    .a_deq_cells     (deq_pin[0].cells),
    .a_deq_hdrm      (deq_pin[0].hdrm),
    .a_deq_pool      (deq_pin[0].pool),
    .a_rsp_valid     (a_rsp_valid),
    .a_rsp_admit     (a_rsp_admit),
    .a_rsp_mark      (a_rsp_mark),
    .a_rsp_hdrm      (a_rsp_hdrm),
    .a_rsp_pool      (a_rsp_pool),
    .a_rsp_reason    (a_rsp_reason),

    .b_ready         (b_ready),
    .b_req_valid     (req_pin[1].valid),
    .b_req_queue     (req_pin[1].queue),
    .b_req_port      (req_pin[1].port),
    .b_req_lossless  (req_pin[1].lossless),
    .b_req_pg        (req_pin[1].pg),
    .b_req_color     (req_pin[1].color),
    .b_req_cells     (req_pin[1].cells),
    .b_deq_valid     (deq_pin[1].valid),
    .b_deq_queue     (deq_pin[1].queue),
    .b_deq_port      (deq_pin[1].port),
    .b_deq_lossless  (deq_pin[1].lossless),
    .b_deq_pg        (deq_pin[1].pg),
    .b_deq_cells     (deq_pin[1].cells),
    .b_deq_hdrm      (deq_pin[1].hdrm),
    .b_deq_pool      (deq_pin[1].pool),
    .b_rsp_valid     (b_rsp_valid),
    .b_rsp_admit     (b_rsp_admit),
    .b_rsp_mark      (b_rsp_mark),
    .b_rsp_hdrm      (b_rsp_hdrm),
    .b_rsp_pool      (b_rsp_pool),
    .b_rsp_reason    (b_rsp_reason),

    .pfc_xoff        (pfc_xoff),
    .s_axi_aclken    (axi_pin.aclken),
    .s_axi_aresetn   (axi_pin.aresetn),
    .s_axi_awvalid   (axi_pin.awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (axi_pin.awaddr),
    .s_axi_wvalid    (axi_pin.wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (axi_pin.wdata),
    .s_axi_wstrb     (axi_pin.wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (axi_pin.bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (axi_pin.arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (axi_pin.araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (axi_pin.rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  aqm_model    model;
  int          edge_no;
  int          error_count;

  // outputs seen in the cycle after the last edge
  logic        seen_ready [2];
  rsp_t        seen_rsp [2];
  logic [63:0] seen_xoff;
  axi_out_t    seen_axi;

  // AXI handshakes at the last edge
  bit          last_aclk;
  bit          hs_aw, hs_w, hs_ar, hs_b, hs_r;
  logic [1:0]  hs_resp;
  logic [31:0] hs_rdata;

  // requests in flight and packets buffered, per lane
  typedef struct {
    int   edge_no;
    req_t req;
  } pending_t;

  pending_t    pending [2][$];
  deq_t        buffered [2][$];
  int          expect_reason [2][$];
  int          req_expect [2];

  event        cycle_done;

  // ==========================================================================
  // Failure
  // ==========================================================================

  // The first miss ends the run, so that a mutant costs little time.
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL test %s cycle %0d: %s", test, edge_no, message);
    $error("louise_aqm_directed_tb: %s", message);
    $finish;
  endfunction

  function automatic string lane_name(int l);
    return (l == 0) ? "a" : "b";
  endfunction

  function automatic void mismatch(string port, logic [63:0] expected, logic [63:0] seen);
    fail($sformatf("port %s expected 0x%0h seen 0x%0h", port, expected, seen));
  endfunction

  // ==========================================================================
  // Comparison with the model
  // ==========================================================================

  function automatic void compare_outputs();
    if (!model.core_known) return;

    for (int l = 0; l < 2; l++) begin
      string p = lane_name(l);
      rsp_t  r = seen_rsp[l];
      rsp_t  m = model.rsp[l];

      if (r.valid === 1'b0 && {r.admit, r.mark, r.hdrm, r.pool, r.reason} !== '0)
        fail($sformatf("lane %s response fields not 0 while rsp_valid is 0", p));
      if (seen_ready[l] !== model.ready[l]) mismatch({p, "_ready"}, model.ready[l], seen_ready[l]);
      if (r.valid !== m.valid) mismatch({p, "_rsp_valid"}, m.valid, r.valid);
      if (r.admit !== m.admit) mismatch({p, "_rsp_admit"}, m.admit, r.admit);
      if (model.rsp_mark_known[l] && r.mark !== m.mark) mismatch({p, "_rsp_mark"}, m.mark, r.mark);
      if (r.hdrm !== m.hdrm) mismatch({p, "_rsp_hdrm"}, m.hdrm, r.hdrm);
      if (model.rsp_pool_known[l] && r.pool !== m.pool) mismatch({p, "_rsp_pool"}, m.pool, r.pool);
      if (!model.rsp_reason_loose[l] && r.reason !== m.reason) mismatch({p, "_rsp_reason"}, m.reason, r.reason);
    end
    if (seen_xoff !== model.xoff) mismatch("pfc_xoff", model.xoff, seen_xoff);

    if (!model.axi_known) return;
    if (seen_axi.awready !== model.axi_out.awready) mismatch("s_axi_awready", model.axi_out.awready, seen_axi.awready);
    if (seen_axi.wready !== model.axi_out.wready) mismatch("s_axi_wready", model.axi_out.wready, seen_axi.wready);
    if (seen_axi.arready !== model.axi_out.arready) mismatch("s_axi_arready", model.axi_out.arready, seen_axi.arready);

    if (!model.response_known) return;
    if (seen_axi.bvalid !== model.axi_out.bvalid) mismatch("s_axi_bvalid", model.axi_out.bvalid, seen_axi.bvalid);
    else if (seen_axi.bvalid && seen_axi.bresp !== model.axi_out.bresp)
      mismatch("s_axi_bresp", model.axi_out.bresp, seen_axi.bresp);
    if (seen_axi.rvalid !== model.axi_out.rvalid) mismatch("s_axi_rvalid", model.axi_out.rvalid, seen_axi.rvalid);
    else if (seen_axi.rvalid) begin
      if (seen_axi.rdata !== model.axi_out.rdata) mismatch("s_axi_rdata", model.axi_out.rdata, seen_axi.rdata);
      if (seen_axi.rresp !== model.axi_out.rresp) mismatch("s_axi_rresp", model.axi_out.rresp, seen_axi.rresp);
    end
  endfunction

  // ==========================================================================
  // Edge and cycle bookkeeping
  // ==========================================================================

  function automatic void at_posedge();
    edge_no++;
    last_aclk = axi_pin.aclken || scan_mode_pin;

    hs_aw = 0; hs_w = 0; hs_ar = 0; hs_b = 0; hs_r = 0;
    if (last_aclk && axi_pin.aresetn) begin
      hs_aw = axi_pin.awvalid && seen_axi.awready === 1'b1;
      hs_w  = axi_pin.wvalid && seen_axi.wready === 1'b1;
      hs_ar = axi_pin.arvalid && seen_axi.arready === 1'b1;
      hs_b  = axi_pin.bready && seen_axi.bvalid === 1'b1;
      hs_r  = axi_pin.rready && seen_axi.rvalid === 1'b1;
      if (hs_b) hs_resp = seen_axi.bresp;
      if (hs_r) begin
        hs_resp  = seen_axi.rresp;
        hs_rdata = seen_axi.rdata;
      end
    end

    for (int l = 0; l < 2; l++)
      if (req_pin[l].valid && seen_ready[l] === 1'b1 && model.core_known) begin
        pending[l].push_back('{edge_no: edge_no, req: req_pin[l]});
        expect_reason[l].push_back(req_expect[l]);
      end

    model.step(rst_n_pin, req_pin[0], deq_pin[0], req_pin[1], deq_pin[1], axi_pin, scan_mode_pin, seen_axi);
  endfunction

  function automatic void sample_outputs();
    seen_ready[0] = a_ready;
    seen_ready[1] = b_ready;
    seen_rsp[0]   = '{a_rsp_valid, a_rsp_admit, a_rsp_mark, a_rsp_hdrm, a_rsp_pool, a_rsp_reason};
    seen_rsp[1]   = '{b_rsp_valid, b_rsp_admit, b_rsp_mark, b_rsp_hdrm, b_rsp_pool, b_rsp_reason};
    seen_xoff     = pfc_xoff;
    seen_axi      = '{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rdata, s_axi_rresp};
  endfunction

  // Admitted packets are kept for their dequeue updates. A lane whose ready
  // falls cancels its requests, and its packets may not be returned.
  function automatic void track_responses();
    for (int l = 0; l < 2; l++) begin
      if (seen_ready[l] !== 1'b1) begin
        pending[l].delete();
        expect_reason[l].delete();
        buffered[l].delete();
        continue;
      end
      if (seen_rsp[l].valid !== 1'b1) continue;
      if (pending[l].size() == 0 || pending[l][0].edge_no != edge_no - (LATENCY - 1)) begin
        fail($sformatf("lane %s response without a request taken %0d edges before", lane_name(l), LATENCY - 1));
        continue;
      end
      begin
        pending_t p      = pending[l].pop_front();
        int       reason = expect_reason[l].pop_front();
        if (reason >= 0 && int'(seen_rsp[l].reason) != reason)
          fail($sformatf("lane %s request of queue %0d: reason %0d, the test expected %0d", lane_name(l),
                         p.req.queue, seen_rsp[l].reason, reason));
        if (seen_rsp[l].admit === 1'b1)
          buffered[l].push_back('{valid: 1'b1, queue: p.req.queue, port: p.req.port, lossless: p.req.lossless,
                                  pg: p.req.pg, cells: p.req.cells, hdrm: seen_rsp[l].hdrm,
                                  pool: seen_rsp[l].pool});
      end
    end
  endfunction

  function automatic void at_negedge();
    sample_outputs();
    compare_outputs();
    track_responses();
    if (model.open_count > 0) fail({"bench: ", model.open_reason});
    if (edge_no > MAX_CYCLES) fail($sformatf("watchdog: no verdict after %0d cycles", MAX_CYCLES));

    axi_drv.aclken = !axi_drv.aclken;
    for (int l = 0; l < 2; l++) begin
      req_drv[l].valid = 1'b0;
      deq_drv[l].valid = 1'b0;
      req_expect[l]    = -1;
    end
  endfunction

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  // ==========================================================================
  // AXI master, one transfer at a time, beats moved only after aclk edges
  // ==========================================================================

  task automatic to_aclk_edge();
    int n = 0;
    do begin
      tick();
      if (++n > WAIT_LIMIT) fail("AXI: no aclk edge");
    end while (!last_aclk);
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done  = 0;
    int n       = 0;

    if (!last_aclk) to_aclk_edge();
    axi_drv.awvalid = 1'b1;
    axi_drv.awaddr  = addr;
    axi_drv.wvalid  = 1'b1;
    axi_drv.wdata   = data;
    axi_drv.wstrb   = strobe;
    axi_drv.bready  = 1'b1;
    forever begin
      to_aclk_edge();
      if (hs_aw) begin
        aw_done = 1;
        axi_drv.awvalid = 1'b0;
      end
      if (hs_w) begin
        w_done = 1;
        axi_drv.wvalid = 1'b0;
      end
      if (hs_b && aw_done && w_done) break;
      if (++n > WAIT_LIMIT) fail($sformatf("AXI write of 0x%04h not answered", addr));
    end
    axi_drv.bready = 1'b0;
    resp = hs_resp;
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done = 0;
    int n       = 0;

    if (!last_aclk) to_aclk_edge();
    axi_drv.arvalid = 1'b1;
    axi_drv.araddr  = addr;
    axi_drv.rready  = 1'b1;
    forever begin
      to_aclk_edge();
      if (hs_ar) begin
        ar_done = 1;
        axi_drv.arvalid = 1'b0;
      end
      if (hs_r && ar_done) break;
      if (++n > WAIT_LIMIT) fail($sformatf("AXI read of 0x%04h not answered", addr));
    end
    axi_drv.rready = 1'b0;
    data = hs_rdata;
    resp = hs_resp;
  endtask

  // The model predicts every response, so a read needs no expected value of its own.
  task automatic wr(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, addr, resp));
  endtask

  task automatic rd(logic [15:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
  endtask

  // ==========================================================================
  // Resets and configuration
  // ==========================================================================

  task automatic wait_ready();
    int n = 0;
    while (!(model.core_known && seen_ready[0] === 1'b1 && seen_ready[1] === 1'b1)) begin
      tick();
      if (++n > WAIT_LIMIT) fail("lanes not ready after the core reset");
    end
  endtask

  task automatic core_reset(int cycles);
    rst_n_drv = 1'b0;
    run(cycles);
    rst_n_drv = 1'b1;
    wait_ready();
  endtask

  task automatic bring_up();
    rst_n_drv       = 1'b0;
    axi_drv.aresetn = 1'b0;
    run(6);
    rst_n_drv       = 1'b1;
    axi_drv.aresetn = 1'b1;
    wait_ready();
  endtask

  function automatic logic [15:0] entry_address(int profile, int color, int word);
    return A_PROFILE + 16'(profile * 'h80 + color * 'h20 + word * 4);
  endfunction

  function automatic logic [15:0] weight_address(int profile);
    return A_PROFILE + 16'(profile * 'h80 + 'h60);
  endfunction

  task automatic set_entry(int profile, int color, int mark_min, int mark_max, int drop_min, int drop_max,
                           int queue_alpha, int pool);
    wr(entry_address(profile, color, 0), mark_min);
    wr(entry_address(profile, color, 1), mark_max);
    wr(entry_address(profile, color, 2), drop_min);
    wr(entry_address(profile, color, 3), drop_max);
    wr(entry_address(profile, color, 4), 0);
    wr(entry_address(profile, color, 5), (pool << 12) | (queue_alpha << 8));
  endtask

  task automatic set_pools(int size_0, int size_1, int size_2, int size_3);
    wr(A_POOL_SIZE + 0, size_0);
    wr(A_POOL_SIZE + 4, size_1);
    wr(A_POOL_SIZE + 8, size_2);
    wr(A_POOL_SIZE + 12, size_3);
  endtask

  // ==========================================================================
  // Lane helpers
  // ==========================================================================

  function automatic int group_of(int port, bit pg);
    return 2 * port + int'(pg);
  endfunction

  function automatic void put_req(int l, int queue, int cells, bit lossless = 0, int group = 0, int color = 0,
                                  int expected = -1);
    req_drv[l]    = '{valid: 1'b1, queue: 8'(queue), port: 5'(group / 2), lossless: lossless, pg: group[0],
                      color: 2'(color), cells: 6'(cells)};
    req_expect[l] = expected;
  endfunction

  // dequeue update of a buffered packet of the group with the given length
  function automatic bit put_deq(int l, int group, int cells, bit hdrm);
    for (int i = 0; i < buffered[l].size(); i++) begin
      deq_t d = buffered[l][i];
      if (group_of(d.port, d.pg) == group && d.cells == cells && d.hdrm == hdrm) begin
        deq_drv[l] = d;
        buffered[l].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int count_of(int group, bit headroom);
    return headroom ? model.ingress_headroom(group) : model.ingress_shared(group);
  endfunction

  task automatic settle();
    run(LATENCY + 3);
  endtask

  // ==========================================================================
  // Test: borrow through every bit of each owner slot's engine
  // ==========================================================================

  // The counters of a kind share four engines, one per update slot (enqueue
  // A, enqueue B, dequeue A, dequeue B), and the first hit slot owns the
  // group. Each step brings the group to 128 << k and a few cells, so that a
  // net change below zero borrows from bit 7 + k of the count, and every
  // owner slot takes such a borrow in turn.
  task automatic climb(int group, int target, bit headroom, int queue_a, int queue_b);
    int need = target - count_of(group, headroom);
    while (need > 0) begin
      for (int l = 0; l < 2; l++)
        if (need > 0) begin
          int cells = (need > 36) ? 36 : need;
          put_req(l, (l == 0) ? queue_a : queue_b, cells, 1, group, 0, R_NONE);
          need -= cells;
        end
      tick();
    end
    settle();
  endtask

  task automatic borrow_step(int group, bit headroom, int owner, int queue_a, int queue_b, int k);
    int enq_lane;
    int deq_lane;
    int base = 128 << k;
    int queue [2] = '{queue_a, queue_b};

    case (owner)
      0:       begin enq_lane = 0;  deq_lane = 1; end
      1:       begin enq_lane = 1;  deq_lane = 0; end
      2:       begin enq_lane = 1;  deq_lane = 1; end
      3:       begin enq_lane = -1; deq_lane = 0; end
      default: begin enq_lane = -1; deq_lane = 1; end
    endcase

    // one 36-cell packet on the dequeue lane brings the count back up
    if (count_of(group, headroom) < base) begin
      put_req(deq_lane, queue[deq_lane], 36, 1, group, 0, R_NONE);
      tick();
      settle();
    end
    if (count_of(group, headroom) < base || (count_of(group, headroom) & 127) > 33)
      fail($sformatf("bench: group %0d holds %0d cells before step %0d", group, count_of(group, headroom), k));

    // the enqueue reaches the counters six edges after its request, the
    // dequeue one edge after its update
    if (enq_lane >= 0) begin
      put_req(enq_lane, queue[enq_lane], 1, 1, group, 0, R_NONE);
      tick();
      run(LATENCY - 2);
    end
    if (!put_deq(deq_lane, group, 36, headroom)) fail("bench: no 36-cell packet buffered to dequeue");
    tick();
    settle();

    rd((headroom ? A_INGRESS_HEADROOM : A_INGRESS_SHARED) + 16'(4 * group));
    rd(headroom ? A_HDRM_POOL_USAGE : A_POOL_USAGE);
  endtask

  task automatic borrow_kind(int group, bit headroom, int queue_a, int queue_b);
    for (int k = 0; k < 10; k++) begin
      climb(group, (128 << k) + 16, headroom, queue_a, queue_b);
      for (int owner = 0; owner < 5; owner++) borrow_step(group, headroom, owner, queue_a, queue_b, k);
    end
  endtask

  task automatic test_group_borrow();
    bring_up();
    for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0);
    set_pools(FULL_SCALE, FULL_SCALE, FULL_SCALE, FULL_SCALE);
    wr(A_HDRM_POOL_SIZE, FULL_SCALE);
    wr(A_HDRM_GROUP_LIMIT, FULL_SCALE);
    wr(A_XOFF_CONFIG, 'h30);
    run(8);

    // shared counts, with pool 3 free, so no group pauses
    borrow_kind(21, 0, 8'h16, 8'h17);

    // headroom counts: pool 3 emptied pauses every group
    wr(A_POOL_SIZE + 12, 0);
    run(8);
    borrow_kind(42, 1, 8'h26, 8'h27);
  endtask

  // ==========================================================================
  // Test: headroom limit compares of every group
  // ==========================================================================

  // one lossless packet of the given length for each group, both lanes
  task automatic every_group(int cells, int expected = -1);
    for (int g = 0; g < 64; g += 2) begin
      put_req(0, 8'h36, cells, 1, g, 0, expected);
      put_req(1, 8'h37, cells, 1, g + 1, 0, expected);
      tick();
    end
    settle();
  endtask

  // Smallest limit above the count that holds bit b and loses the count's
  // reach without it, or -1 where the count must first grow by one
  function automatic int limit_for_bit(int held, int b);
    int above = ((held >> (b + 1)) << (b + 1)) | (1 << b);
    if (above > held) return above;
    if (((held + 1) >> b) & 1) return held + 1;
    return -1;
  endfunction

  // Every group holds the same headroom count, and each limit is probed with
  // one request a group. For each bit a limit is set that admits and would
  // refuse without that bit, and then a limit equal to the new count, which
  // refuses and would admit with any bit that the count lacks.
  task automatic test_group_limit();
    int held = 36;

    bring_up();
    for (int c = 0; c < 3; c++) set_entry(0, c, 'h1FFFF, 'h1FFFF, 'h1FFFF, 'h1FFFF, 0, 0);
    set_pools(FULL_SCALE, FULL_SCALE, FULL_SCALE, 0);
    wr(A_HDRM_POOL_SIZE, FULL_SCALE);
    wr(A_HDRM_GROUP_LIMIT, FULL_SCALE);
    wr(A_XOFF_CONFIG, 'h30);
    run(8);

    every_group(36, R_NONE);
    wr(A_HDRM_GROUP_LIMIT, held);
    every_group(1, R_HEADROOM);
    wr(A_HDRM_GROUP_LIMIT, FULL_SCALE);
    for (; held < 520; held += 36) every_group((520 - held > 36) ? 36 : 520 - held, R_NONE);
    held = 520;
    for (int g = 0; g < 64; g++)
      if (model.ingress_headroom(g) != held)
        fail($sformatf("bench: group %0d holds %0d headroom cells, not %0d", g, model.ingress_headroom(g), held));

    for (int b = 0; b < 17; b++) begin
      int limit = limit_for_bit(held, b);
      if (limit < 0) begin
        wr(A_HDRM_GROUP_LIMIT, held + 1);
        every_group(1, R_NONE);
        held++;
        limit = limit_for_bit(held, b);
      end
      wr(A_HDRM_GROUP_LIMIT, limit);
      every_group(1, R_NONE);
      held++;
      wr(A_HDRM_GROUP_LIMIT, held);
      every_group(1, R_HEADROOM);
    end
    for (int g = 0; g < 64; g += 9) rd(A_INGRESS_HEADROOM + 16'(4 * g));
  endtask

  // ==========================================================================
  // Test: byte strobes of the configuration words
  // ==========================================================================

  // Each word is written in full, then with every strobe pattern, and read
  // back after each write. The model merges the bytes. A queue profile index
  // keeps one first value, because an index of NUM_PROFILES or more is
  // refused.
  task automatic strobe_sweep(logic [15:0] addr, logic [31:0] first, logic [31:0] second, bit vary = 1);
    for (int strobe = 0; strobe < 16; strobe++) begin
      wr(addr, vary ? first ^ (32'h01010101 * strobe) : first);
      wr(addr, second, 4'(strobe));
      rd(addr);
    end
  endtask

  // XOFF of one group is held by a hysteresis whose bit 16 a partial write
  // must keep. The group's shared count then falls below the threshold by
  // less than the full hysteresis but by more than its low byte.
  task automatic hysteresis_kept();
    int group = 9;

    set_pools(1000, FULL_SCALE, FULL_SCALE, FULL_SCALE);
    wr(A_HDRM_POOL_SIZE, FULL_SCALE);
    wr(A_HDRM_GROUP_LIMIT, FULL_SCALE);
    wr(A_XOFF_CONFIG, 'h00);
    wr(A_XOFF_HYSTERESIS, 'h10000);
    wr(A_XOFF_HYSTERESIS, 'h000000AB, 4'b0001);
    rd(A_XOFF_HYSTERESIS);

    for (int i = 0; i < 14; i++) begin
      put_req(0, 8'h09, 36, 1, group, 0, R_NONE);
      tick();
    end
    run(16);
    if (seen_xoff[group] !== 1'b1) fail("bench: XOFF of the group not set by its shared count");

    // headroom packets first, then shared ones down to 360 cells
    while (put_deq(0, group, 36, 1)) tick();
    while (model.ingress_shared(group) > 360) begin
      if (!put_deq(0, group, 36, 0)) fail("bench: no shared packet left to dequeue");
      tick();
      settle();
    end
    run(12);
    rd(A_XOFF_LOW);

    // a partial write keeps bit 16, a full one lets XOFF fall
    wr(A_XOFF_HYSTERESIS, 'h00000050, 4'b0001);
    run(12);
    wr(A_XOFF_HYSTERESIS, 'h00000050);
    run(12);
    rd(A_XOFF_LOW);
    if (seen_xoff[group] !== 1'b0) fail("bench: XOFF of the group not cleared by the full hysteresis write");
  endtask

  task automatic test_strobes();
    bring_up();
    for (int k = 0; k < 4; k++) strobe_sweep(A_POOL_SIZE + 16'(4 * k), 32'h5A3C96E1 + k, 32'hA5C3691E - k);
    strobe_sweep(A_HDRM_POOL_SIZE, 32'h3C5AE196, 32'hC3A51E69);
    strobe_sweep(A_HDRM_GROUP_LIMIT, 32'h96E15A3C, 32'h691EA5C3);
    strobe_sweep(A_XOFF_CONFIG, 32'hE1963C5A, 32'h1E69C3A5);
    strobe_sweep(A_XOFF_HYSTERESIS, 32'h5AE1963C, 32'hA51E69C3);
    strobe_sweep(A_PORT_ALPHA, 32'h3C96E15A, 32'hC3691EA5);
    strobe_sweep(A_CONTROL, 32'hE15A3C97, 32'h1EA5C368);
    for (int w = 0; w < 6; w++) strobe_sweep(entry_address(5, 2, w), 32'h5A3C96E1 << w, 32'hA5C3691E >> w);
    strobe_sweep(weight_address(5), 32'h3C5AE196, 32'hC3A51E69);
    for (int w = 0; w < 6; w++)
      strobe_sweep(entry_address(PROFILES - 1, 1, w), 32'h96E15A3C >> w, 32'h691EA5C3 << w);
    strobe_sweep(weight_address(PROFILES - 1), 32'hE1963C5A, 32'h1E69C3A5);
    strobe_sweep(A_QUEUE_PROFILE_B + 16'(4 * 200), 32'h00000006, 32'hC3B2A103, 0);
    strobe_sweep(A_QUEUE_PROFILE_A + 16'(4 * 55), PROFILES - 1, 32'hF0E1D200 | (PROFILES / 2 + 1), 0);
    core_reset(3);
    hysteresis_kept();
  endtask

  // ==========================================================================
  // Test: profile table after core resets of several lengths
  // ==========================================================================

  // A threshold's bit 16 loads through a select on the free clock. A fault
  // in its hold path can toggle it at every edge, which a read shows at one
  // parity of the edge count after the last reset edge only. Reads execute
  // at aclk edges, all of one parity, so resets of both parities are used.
  task automatic read_table();
    for (int p = 0; p < PROFILES; p++) begin
      for (int c = 0; c < 3; c++)
        for (int w = 0; w < 6; w++) rd(entry_address(p, c, w));
      rd(weight_address(p));
    end
  endtask

  // Every threshold holds bit 16 and a small low part, so a bit 16 lost in
  // any cycle turns a request above the low part into a WRED drop or mark.
  task automatic threshold_decisions();
    set_pools(FULL_SCALE, FULL_SCALE, FULL_SCALE, FULL_SCALE);
    for (int p = 0; p < PROFILES; p++) begin
      for (int c = 0; c < 3; c++) set_entry(p, c, 'h1FFFF, 'h10000 | (40 + c), 'h1FFFF, 'h10000 | (40 + p), 0, 0);
      wr(A_QUEUE_PROFILE_A + 16'(4 * (8'h40 + p)), p);
      wr(A_QUEUE_PROFILE_B + 16'(4 * (8'h40 + p)), p);
    end
    run(4);

    // queues of about 100 cells at weight 0, so the average is the occupancy
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PROFILES; p++) begin
        for (int l = 0; l < 2; l++) put_req(l, 8'h40 + p, 36, 0, 0, 0, R_NONE);
        tick();
      end
    settle();

    // rounds of nine edges, so that each queue meets both parities of the edge count
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PROFILES; p++) begin
        for (int l = 0; l < 2; l++) put_req(l, 8'h40 + p, 1, 0, 0, (i + l) % 4, R_NONE);
        tick();
      end
      tick();
    end
    settle();
  endtask

  task automatic test_profile_reset();
    bring_up();
    read_table();
    for (int cycles = 3; cycles <= 6; cycles++) begin
      core_reset(cycles);
      read_table();
    end
    threshold_decisions();
    core_reset(3);
    read_table();
    core_reset(4);
    read_table();
  endtask

  // ==========================================================================
  // Test: profile table gates forced open in capture mode
  // ==========================================================================

  // Checks the Louise-AQM Specification, section 2 (scan_mode forces every
  // clock gate open) as section 6 states it for the profile table: every
  // gated group follows the write bus at each edge, with or without a
  // write, and bit 16 of each threshold loads only on a write to its byte.
  // Section 6 leaves that content and a change of mode open to a test
  // program, so this run holds the RTL to the section's description. The
  // table is written in functional mode, held five edges in capture mode
  // with no transfer and read in functional mode again.
  function automatic int pattern(int p, int c, int w);
    int value = 32'h9E3779B9 * (p * 24 + c * 8 + w + 1);
    return value ^ (value >> 13);
  endfunction

  task automatic test_capture_gates();
    logic [31:0] bus_word = 32'h6C2D5A93;

    bring_up();
    for (int p = 0; p < PROFILES; p++) begin
      for (int c = 0; c < 3; c++)
        for (int w = 0; w < 6; w++) wr(entry_address(p, c, w), pattern(p, c, w));
      wr(weight_address(p), pattern(p, 3, 0));
    end
    read_table();

    // the write data register keeps the last write's data on the bus
    wr(A_PORT_ALPHA, bus_word);
    run(2);

    scan_mode_drv = 1'b1;
    run(5);
    scan_mode_drv = 1'b0;
    run(3);

    // the model leaves the table alone in capture mode, so it takes the
    // content that section 6 gives
    for (int p = 0; p < PROFILES; p++) begin
      for (int c = 0; c < 3; c++) begin
        for (int w = 0; w < 4; w++)
          model.profile_entry[p][c][w] = (model.profile_entry[p][c][w] & 'h10000) | (bus_word & 'hFFFF);
        model.profile_entry[p][c][4] = bus_word;
        model.profile_entry[p][c][5] = bus_word & 'h3FFF;
      end
      model.profile_weight[p] = bus_word & 'hF;
    end
    read_table();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic main();
    $display("louise_aqm_directed_tb: test %s period %0.3f ns", test, period_ns);
    case (test)
      "group_borrow":  test_group_borrow();
      "group_limit":   test_group_limit();
      "strobes":       test_strobes();
      "profile_reset": test_profile_reset();
      "capture_gates": test_capture_gates();
      default:         fail({"unknown test ", test});
    endcase
    run(10);
    $display("louise_aqm_directed_tb: %0d cycles", edge_no);
    if (error_count > 0) fail("failures seen");
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic apply_drives();
    rst_n_pin     = rst_n_drv;
    scan_mode_pin = scan_mode_drv;
    req_pin       = req_drv;
    deq_pin       = deq_drv;
    axi_pin       = axi_drv;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "group_borrow";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;

    model       = new(PROFILES);
    edge_no     = 0;
    error_count = 0;
    last_aclk   = 0;
    hs_resp     = '0;
    hs_rdata    = '0;
    seen_xoff   = '0;
    seen_axi    = '0;
    for (int l = 0; l < 2; l++) begin
      req_drv[l]    = '0;
      deq_drv[l]    = '0;
      req_expect[l] = -1;
      seen_ready[l] = 1'b0;
      seen_rsp[l]   = '0;
    end
    axi_drv       = '0;
    axi_drv.wstrb = 4'hF;
    rst_n_drv     = 1'b0;
    scan_mode_drv = 1'b0;
    apply_drives();

    clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns / 4.0);
        apply_drives();
        forever begin
          @(posedge clk);
          at_posedge();
          @(negedge clk);
          at_negedge();
          ->cycle_done;
          #(period_ns / 4.0);
          apply_drives();
        end
      end
    join_none
    main();
  end

endmodule
