// ============================================================================
// aqm_model_pkg.sv  Cycle-exact reference model of Louise-AQM
// ============================================================================

package aqm_model_pkg;

  // ==========================================================================
  // Port groups
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [7:0] queue;
    logic [4:0] port;
    logic       lossless;
    logic       pg;
    logic [1:0] color;
    logic [5:0] cells;
  } req_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] queue;
    logic [4:0] port;
    logic       lossless;
    logic       pg;
    logic [5:0] cells;
    logic       hdrm;
    logic [1:0] pool;
  } deq_t;

  typedef struct packed {
    logic       valid;
    logic       admit;
    logic       mark;
    logic       hdrm;
    logic [1:0] pool;
    logic [2:0] reason;
  } rsp_t;

  typedef struct packed {
    logic        aclken;
    logic        aresetn;
    logic        awvalid;
    logic [15:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bready;
    logic        arvalid;
    logic [15:0] araddr;
    logic        rready;
  } axi_in_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_out_t;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int COUNT_MAX      = 131071;
  localparam int COUNT_MASK     = 32'h1FFFF;
  localparam int OCCUPANCY_MAX  = 65536;
  localparam int INIT_CYCLES    = 129;
  localparam int MIN_RESET      = 32'h1FFFF;

  localparam int REASON_NONE     = 0;
  localparam int REASON_WRED     = 1;
  localparam int REASON_QUEUE    = 2;
  localparam int REASON_PORT     = 3;
  localparam int REASON_POOL     = 4;
  localparam int REASON_HEADROOM = 5;
  localparam int REASON_ILLEGAL  = 6;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [15:0] LFSR_SEED [2] = '{16'hACE1, 16'h5EED};

  // ==========================================================================
  // Request in flight
  // ==========================================================================

  class aqm_request;
    longint taken;
    int     queue;
    int     group;
    int     color;
    int     cells;
    bit     lossless;

    // sampled after the taken edge
    int     dequeued;
    int     profile;
    int     free_pool [4];
    int     group_headroom;
    int     pool_headroom;
    int     group_limit;
    int     pool_limit;

    // sampled one edge later
    int     entry [6];
    int     weight;
    int     random;
    bit     xoff;

    // sampled two edges later
    int     port_count;
    int     port_alpha;

    // sampled three edges later, by the loop stage
    bit     avg_restart;

    // decision
    bit     admit;
    bit     mark;
    bit     hdrm;
    int     pool;
    int     reason;
    bit     underflow;

    // fields that capture mode leaves open
    bit     pool_known;
    bit     mark_known;
    bit     reason_loose;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class aqm_model;

    // outputs after the last edge
    rsp_t        rsp [2];
    logic        ready [2];
    logic [63:0] xoff;
    axi_out_t    axi_out;
    bit          core_known;
    bit          axi_known;
    bit          response_known;
    bit          rsp_pool_known [2];
    bit          rsp_mark_known [2];
    bit          rsp_reason_loose [2];

    int          profile_count;
    longint      edge_count;

    // reset synchronizer and initialization
    bit          sync_first;
    bit          sync_second;
    int          sync_known;
    bit          reset_held;
    int          init_count;

    // capture mode, and stimulus there whose outcome the specification leaves open
    bit          capture;
    int          open_count;
    string       open_reason;

    // queue state
    int          enqueued [2][256];
    longint      average [2][256];
    int          dequeued [2][256];
    aqm_request  flight [2][$];
    deq_t        last_dequeue [2];
    bit          last_dequeue_taken [2];
    logic [15:0] lfsr [2];

    // counters
    int          pool_count [4];
    int          headroom_pool_count;
    int          shared_count [64];
    int          headroom_count [64];
    int          egress_count [2][16];
    logic [7:0]  errors;
    logic [7:0]  errors_pending;

    // configuration
    int          pool_size [4];
    int          headroom_pool_size;
    int          headroom_group_limit;
    int          xoff_config;
    int          xoff_hysteresis;
    int          xoff_threshold;
    int          free_register [4];
    int          port_alpha;
    bit          avg_restart;
    longint      control_edge;
    int          queue_profile [2][256];
    int          profile_entry [16][3][6];
    int          profile_weight [16];

    // AXI slave
    bit          axi_reset_seen;
    bit          write_address_held;
    int          write_address;
    bit          write_data_held;
    int          write_data;
    int          write_strobe;
    bit          read_address_held;
    int          read_address;
    bit          busy;
    bit          awready_reg;
    bit          wready_reg;
    bit          arready_reg;
    bit          ready_gate;
    bit          bvalid_reg;
    logic [1:0]  bresp_reg;
    bit          rvalid_reg;
    logic [31:0] rdata_reg;
    logic [1:0]  rresp_reg;

    // transfer between issue and response
    bit          execute_pending;
    longint      execute_edge;
    bit          execute_write;
    int          execute_address;
    int          execute_data;
    int          execute_strobe;
    bit          execute_discard;
    bit          result_pending;
    longint      result_edge;
    bit          result_write;
    logic [31:0] result_data;
    logic [1:0]  result_resp;

    function new(int num_profiles = 16);
      profile_count = num_profiles;
      edge_count  = 0;
      control_edge = -1;
      sync_known  = 0;
      reset_held  = 1;
      capture     = 0;
      open_count  = 0;
      core_known  = 0;
      axi_known   = 0;
      axi_reset_seen = 0;
      execute_pending = 0;
      result_pending  = 0;
      core_reset();
      axi_reset();
      update_outputs();
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    function void core_reset();
      init_count = 0;
      for (int l = 0; l < 2; l++) begin
        for (int q = 0; q < 256; q++) begin
          enqueued[l][q]      = 0;
          average[l][q]       = 0;
          dequeued[l][q]      = 0;
          queue_profile[l][q] = 0;
        end
        flight[l].delete();
        last_dequeue[l]       = '0;
        last_dequeue_taken[l] = 0;
        lfsr[l]               = LFSR_SEED[l];
        for (int e = 0; e < 16; e++) egress_count[l][e] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        pool_count[k] = 0;
        pool_size[k]  = 0;
      end
      for (int g = 0; g < 64; g++) begin
        shared_count[g]   = 0;
        headroom_count[g] = 0;
      end
      headroom_pool_count  = 0;
      errors               = '0;
      errors_pending       = '0;
      xoff                 = '0;
      headroom_pool_size   = 0;
      headroom_group_limit = 0;
      xoff_config          = 0;
      xoff_hysteresis      = 0;
      xoff_threshold       = 0;
      for (int k = 0; k < 4; k++) free_register[k] = 0;
      port_alpha           = 0;
      avg_restart          = 1;
      for (int i = 0; i < 16; i++) begin
        for (int c = 0; c < 3; c++)
          for (int w = 0; w < 6; w++)
            profile_entry[i][c][w] = (w < 4) ? MIN_RESET : 0;
        profile_weight[i] = 0;
      end
    endfunction

    function void axi_reset();
      write_address_held = 0;
      write_data_held    = 0;
      read_address_held  = 0;
      write_address      = 0;
      write_data         = 0;
      write_strobe       = 0;
      read_address       = 0;
      busy               = 0;
      awready_reg        = 0;
      wready_reg         = 0;
      arready_reg        = 0;
      ready_gate         = 0;
      bvalid_reg         = 0;
      rvalid_reg         = 0;
      bresp_reg          = RESP_OKAY;
      rdata_reg          = '0;
      rresp_reg          = RESP_OKAY;
      if (execute_pending) execute_discard = 1;
      result_pending     = 0;
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    static function int saturate(int value, ref bit underflow);
      if (value < 0) begin
        underflow = 1;
        return 0;
      end
      if (value > COUNT_MAX) return COUNT_MAX;
      return value;
    endfunction

    function void open_case(string reason);
      open_count++;
      open_reason = reason;
    endfunction

    function int free_space(int k);
      int value = pool_size[k] - pool_count[k];
      return (value < 0) ? 0 : value;
    endfunction

    static function int merge(int old_value, int data, int strobe);
      int result = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) begin
          result &= ~(32'hFF << (8 * b));
          result |= data & (32'hFF << (8 * b));
        end
      return result;
    endfunction

    static function bit wred_event(int avg, int min, int max, int pmax, int shift, int random);
      return (avg >= max) || (random < pmax && avg > min + (random >> shift));
    endfunction

    // ========================================================================
    // Register file
    // ========================================================================

    // Returns 0 for an unmapped address. Kind is 0 for read-only, 1 for read-write
    // and 2 for write-one-to-clear. The low two address bits are ignored.
    function bit decode(int address, output int kind, output int mask);
      int a = address & 32'hFFFC;
      kind = 0;
      mask = COUNT_MASK;
      if (a <= 32'h0008) return 1;
      if (a == 32'h000C) begin
        kind = 2;
        mask = 32'hFF;
        return 1;
      end
      if (a >= 32'h0010 && a <= 32'h0024) begin
        kind = 1;
        return 1;
      end
      if (a == 32'h0028) begin
        kind = 1;
        mask = 32'h3F;
        return 1;
      end
      if (a == 32'h002C) begin
        kind = 1;
        return 1;
      end
      if (a == 32'h0030) begin
        kind = 1;
        mask = 32'hF;
        return 1;
      end
      if (a == 32'h0034) begin
        kind = 1;
        mask = 32'h1;
        return 1;
      end
      if (a >= 32'h0100 && a <= 32'h0110) return 1;
      if (a >= 32'h0200 && a <= 32'h047C) return 1;
      if (a == 32'h0500 || a == 32'h0504) return 1;
      if (a >= 32'h1000 && a <= 32'h17FC) begin
        kind = 1;
        mask = 32'hF;
        return 1;
      end
      if (a >= 32'h2000 && a < 32'h2000 + 32'h80 * profile_count) begin
        int offset = a & 32'h7F;
        kind = 1;
        if (offset == 32'h60) begin
          mask = 32'hF;
          return 1;
        end
        if (offset < 32'h60 && (offset & 32'h1F) <= 32'h14) begin
          case (offset & 32'h1F)
            32'h10:  mask = 32'hFFFFFFFF;
            32'h14:  mask = 32'h3FFF;
            default: mask = COUNT_MASK;
          endcase
          return 1;
        end
      end
      return 0;
    endfunction

    function int read_register(int address);
      int a = address & 32'hFFFC;
      case (a)
        32'h0000: return 32'h4C41514D;
        32'h0004: return profile_count & 32'h1F;
        32'h0008: return {30'd0, ready[1] === 1'b1, ready[0] === 1'b1};
        32'h000C: return int'(errors);
        32'h0020: return headroom_pool_size;
        32'h0024: return headroom_group_limit;
        32'h0028: return xoff_config;
        32'h002C: return xoff_hysteresis;
        32'h0030: return port_alpha;
        32'h0034: return int'(avg_restart);
        32'h0110: return headroom_pool_count;
        32'h0500: return int'(xoff[31:0]);
        32'h0504: return int'(xoff[63:32]);
        default: ;
      endcase
      if (a >= 32'h0010 && a <= 32'h001C) return pool_size[(a - 32'h0010) >> 2];
      if (a >= 32'h0100 && a <= 32'h010C) return pool_count[(a - 32'h0100) >> 2];
      if (a >= 32'h0200 && a <= 32'h02FC) return shared_count[(a - 32'h0200) >> 2];
      if (a >= 32'h0300 && a <= 32'h03FC) return headroom_count[(a - 32'h0300) >> 2];
      if (a >= 32'h0400 && a <= 32'h047C) return egress_count[(a >> 6) & 1][(a >> 2) & 15];
      if (a >= 32'h1000 && a <= 32'h17FC) return queue_profile[(a - 32'h1000) >> 10][(a >> 2) & 255];
      if (a >= 32'h2000) begin
        int i      = (a - 32'h2000) >> 7;
        int offset = a & 32'h7F;
        if (offset == 32'h60) return profile_weight[i];
        return profile_entry[i][offset >> 5][(offset & 32'h1F) >> 2];
      end
      return 0;
    endfunction

    function void write_register(int address, int value);
      int a = address & 32'hFFFC;
      case (a)
        32'h0020: headroom_pool_size   = value;
        32'h0024: headroom_group_limit = value;
        32'h0028: xoff_config          = value;
        32'h002C: xoff_hysteresis      = value;
        32'h0030: port_alpha           = value;
        32'h0034: begin
          avg_restart  = value[0];
          control_edge = edge_count;
        end
        default: ;
      endcase
      if (a >= 32'h0010 && a <= 32'h001C) pool_size[(a - 32'h0010) >> 2] = value;
      if (a >= 32'h1000 && a <= 32'h17FC) queue_profile[(a - 32'h1000) >> 10][(a >> 2) & 255] = value;
      if (a >= 32'h2000) begin
        int i      = (a - 32'h2000) >> 7;
        int offset = a & 32'h7F;
        if (offset == 32'h60) profile_weight[i] = value;
        else profile_entry[i][offset >> 5][(offset & 32'h1F) >> 2] = value;
      end
    endfunction

    // Reads see the registers as held before this edge. Returns the ERRORS bits that
    // a write clears, so that a set at the same edge can win.
    function logic [7:0] execute(bit lanes_ready);
      int         kind;
      int         mask;
      int         value;
      bit         mapped;
      logic [7:0] clear = '0;

      mapped = decode(execute_address, kind, mask);
      result_write = execute_write;
      result_data  = '0;
      result_resp  = RESP_OKAY;

      if (!lanes_ready || !mapped) begin
        result_resp = RESP_SLVERR;
      end else if (!execute_write) begin
        result_data = read_register(execute_address);
      end else if (kind == 0) begin
        result_resp = RESP_SLVERR;
      end else if (kind == 2) begin
        clear = 8'(merge(0, execute_data, execute_strobe));
      end else begin
        value = merge(read_register(execute_address), execute_data, execute_strobe) & mask;
        if ((execute_address & 32'hF800) == 32'h1000 && value >= profile_count)
          result_resp = RESP_SLVERR;
        else
          write_register(execute_address, value);
      end

      result_pending  = !execute_discard;
      result_edge     = edge_count;
      execute_pending = 0;
      return clear;
    endfunction

    // ========================================================================
    // AXI slave, one aclk edge
    // ========================================================================

    function void axi_edge(axi_in_t axi, axi_out_t port);
      bit accepted;
      bit aw_taken = axi.awvalid === 1'b1 && axi_out.awready === 1'b1;
      bit w_taken  = axi.wvalid  === 1'b1 && axi_out.wready  === 1'b1;
      bit ar_taken = axi.arvalid === 1'b1 && axi_out.arready === 1'b1;

      if (axi.aresetn !== 1'b1) begin
        axi_reset();
        axi_reset_seen = 1;
        return;
      end

      // response handshake
      // In capture mode the response is taken from the port, because the
      // specification gives its timing only for aclk at half the clk rate.
      if (capture) begin
        accepted = (port.bvalid === 1'b1 && axi.bready === 1'b1) || (port.rvalid === 1'b1 && axi.rready === 1'b1);
        result_pending = 0;
      end else begin
        accepted = (bvalid_reg && axi.bready === 1'b1) || (rvalid_reg && axi.rready === 1'b1);
      end
      if (bvalid_reg && axi.bready === 1'b1) bvalid_reg = 0;
      if (rvalid_reg && axi.rready === 1'b1) rvalid_reg = 0;

      // response of an earlier execution
      if (result_pending && result_edge < edge_count) begin
        if (result_write) begin
          bvalid_reg = 1;
          bresp_reg  = result_resp;
        end else begin
          rvalid_reg = 1;
          rdata_reg  = result_data;
          rresp_reg  = result_resp;
        end
        result_pending = 0;
      end

      // address and data beats
      if (aw_taken) begin
        write_address_held = 1;
        write_address      = int'(axi.awaddr);
      end
      if (w_taken) begin
        write_data_held = 1;
        write_data      = int'(axi.wdata);
        write_strobe    = int'(axi.wstrb);
      end
      if (ar_taken) begin
        read_address_held = 1;
        read_address      = int'(axi.araddr);
      end

      // issue, write first
      if (!busy || accepted) begin
        busy = 0;
        if (write_address_held && write_data_held) begin
          busy               = 1;
          execute_write      = 1;
          execute_address    = write_address;
          execute_data       = write_data;
          execute_strobe     = write_strobe;
          write_address_held = 0;
          write_data_held    = 0;
        end else if (read_address_held) begin
          busy              = 1;
          execute_write     = 0;
          execute_address   = read_address;
          read_address_held = 0;
        end
        if (busy && capture && axi.aclken !== 1'b1)
          open_case("AXI transfer issued in capture mode at an edge with s_axi_aclken low");
        if (busy) begin
          execute_pending = 1;
          execute_edge    = edge_count + 1;
          execute_discard = 0;
        end
      end

      awready_reg = !busy && !write_address_held;
      wready_reg  = !busy && !write_data_held;
      arready_reg = !busy && !read_address_held && !write_address_held && !write_data_held;
    endfunction

    // ========================================================================
    // Decision, three edges after the request is taken
    // ========================================================================

    function void decide(int lane, aqm_request request);
      int     raw;
      int     occupancy;
      bit     restart;
      int     avg;
      int     free;
      bit     mark_event;
      bit     drop_event;
      int     queue_alpha;
      longint difference;
      int     q = request.queue;

      // occupancy
      raw = (enqueued[lane][q] - request.dequeued) & COUNT_MASK;
      if (raw > OCCUPANCY_MAX) begin
        occupancy         = 0;
        enqueued[lane][q] = request.dequeued;
        request.underflow = 1;
      end else begin
        occupancy = raw;
      end

      // An underflow restarts the average whatever AVG_RESTART holds
      restart = request.underflow || (raw == 0 && request.avg_restart);
      avg     = restart ? 0 : int'(average[lane][q] >> 15);

      // WRED events
      mark_event = wred_event(avg, request.entry[0], request.entry[1], request.entry[4] & 32'hFFFF,
                              request.entry[5] & 32'hF, request.random);
      drop_event = wred_event(avg, request.entry[2], request.entry[3], (request.entry[4] >> 16) & 32'hFFFF,
                              (request.entry[5] >> 4) & 32'hF, request.random);
      queue_alpha  = (request.entry[5] >> 8) & 32'hF;
      request.pool = (request.entry[5] >> 12) & 32'h3;
      free         = request.free_pool[request.pool];

      // decision
      request.admit  = 0;
      request.mark   = 0;
      request.hdrm   = 0;
      request.reason = REASON_NONE;
      if (request.cells == 0 || request.cells > 36) begin
        request.reason = REASON_ILLEGAL;
      end else if (request.lossless && !request.xoff) begin
        request.admit = 1;
      end else if (request.lossless) begin
        if (request.group_headroom < request.group_limit && request.pool_headroom < request.pool_limit) begin
          request.admit = 1;
          request.hdrm  = 1;
        end else begin
          request.reason = REASON_HEADROOM;
        end
      end else if (drop_event) begin
        request.reason = REASON_WRED;
      end else if (request.cells > free) begin
        request.reason = REASON_POOL;
      end else if (occupancy + request.cells > (free >> queue_alpha)) begin
        request.reason = REASON_QUEUE;
      end else if (request.port_count + request.cells > (free >> request.port_alpha)) begin
        request.reason = REASON_PORT;
      end else begin
        request.admit = 1;
      end
      if (request.admit)
        request.mark = mark_event || (request.lossless && drop_event);

      // Capture mode forces the profile table's clock gates open, and the
      // specification does not say what the table then holds.
      request.pool_known   = !capture;
      request.mark_known   = !(capture && request.admit);
      request.reason_loose = 0;
      if (capture && request.cells != 0 && request.cells <= 36) begin
        if (!request.lossless) begin
          for (int k = 0; k < 4; k++)
            if (request.cells <= request.free_pool[k])
              open_case("lossy request in capture mode that some pool could admit");
          request.reason_loose = 1;
        end else if (!request.xoff) begin
          open_case("lossless request in capture mode charged to a shared pool");
        end
      end

      // queue state
      if (request.admit)
        enqueued[lane][q] = (enqueued[lane][q] + request.cells) & COUNT_MASK;
      if (restart) begin
        average[lane][q] = 0;
      end else begin
        difference       = (longint'(occupancy) << 15) - average[lane][q];
        average[lane][q] = average[lane][q] + (difference >>> request.weight);
      end
    endfunction

    // ========================================================================
    // One rising edge of clk
    // ========================================================================

    function void step(logic rst_n, req_t req_a, deq_t deq_a, req_t req_b, deq_t deq_b, axi_in_t axi,
                       logic scan_mode = 1'b0, axi_out_t port = '0);
      req_t       request_in [2];
      deq_t       dequeue_in [2];
      bit         request_taken [2];
      bit         dequeue_taken [2];
      int         dequeued_before [2];
      bit         reset_edge;
      bit         lanes_ready;
      bit         busy_sample;
      logic [7:0] clear;
      logic [7:0] saturated;

      request_in[0] = req_a;
      request_in[1] = req_b;
      dequeue_in[0] = deq_a;
      dequeue_in[1] = deq_b;
      edge_count++;

      // reset synchronizer, bypassed in capture mode
      capture = (scan_mode === 1'b1);
      if (capture) reset_edge = (rst_n !== 1'b1);
      else reset_edge = (sync_known >= 2) && !sync_second;
      sync_second = sync_first;
      sync_first  = (rst_n === 1'b1);
      if (sync_known < 2) sync_known++;
      reset_held = capture ? (rst_n !== 1'b1) : !sync_second;
      lanes_ready = (ready[0] === 1'b1) && (ready[1] === 1'b1);
      busy_sample = !core_known || reset_edge || init_count < INIT_CYCLES;

      // inputs taken at this edge
      for (int l = 0; l < 2; l++) begin
        request_taken[l] = (ready[l] === 1'b1) && (request_in[l].valid === 1'b1);
        dequeue_taken[l] = (ready[l] === 1'b1) && (dequeue_in[l].valid === 1'b1);
        dequeued_before[l] = dequeued[l][request_in[l].queue];
      end

      if (reset_edge) begin
        clear = (execute_pending && execute_edge == edge_count) ? execute(0) : '0;
        core_reset();
        core_known = 1;
      end else begin
        int         pool_delta [4];
        int         shared_delta [64];
        int         headroom_delta [64];
        int         egress_delta [2][16];
        int         headroom_pool_delta = 0;
        logic [63:0] xoff_next = xoff;
        int          threshold;
        bit          underflow;

        // counter updates reaching this edge
        foreach (pool_delta[k]) pool_delta[k] = 0;
        foreach (shared_delta[g]) begin
          shared_delta[g]   = 0;
          headroom_delta[g] = 0;
        end
        foreach (egress_delta[l, e]) egress_delta[l][e] = 0;
        saturated = '0;

        for (int l = 0; l < 2; l++) begin
          if (last_dequeue_taken[l]) begin
            deq_t d = last_dequeue[l];
            int   g = 2 * int'(d.port) + int'(d.pg);
            egress_delta[l][d.queue[7:4]] -= int'(d.cells);
            if (!d.hdrm) pool_delta[d.pool] -= int'(d.cells);
            if (d.lossless && !d.hdrm) shared_delta[g] -= int'(d.cells);
            if (d.hdrm) begin
              headroom_delta[g]   -= int'(d.cells);
              headroom_pool_delta -= int'(d.cells);
            end
          end
          for (int i = 0; i < flight[l].size(); i++) begin
            aqm_request r = flight[l][i];
            longint     age = edge_count - r.taken;
            if (age == 5 && r.admit) egress_delta[l][r.queue >> 4] += r.cells;
            if (age == 5 && r.underflow) saturated[6 + l] = 1;
            if (age == 6 && r.admit) begin
              if (!r.hdrm) pool_delta[r.pool] += r.cells;
              if (r.lossless && !r.hdrm) shared_delta[r.group] += r.cells;
              if (r.hdrm) begin
                headroom_delta[r.group] += r.cells;
                headroom_pool_delta     += r.cells;
              end
            end
          end
        end

        // XOFF from the values held before this edge, with the threshold
        // register, which follows the free-pool register
        threshold = xoff_threshold;
        xoff_threshold = free_register[(xoff_config >> 4) & 3] >> (xoff_config & 15);
        for (int k = 0; k < 4; k++) free_register[k] = free_space(k);
        for (int g = 0; g < 64; g++) begin
          if (shared_count[g] >= threshold)
            xoff_next[g] = 1'b1;
          else if (shared_count[g] + xoff_hysteresis < threshold && headroom_count[g] == 0)
            xoff_next[g] = 1'b0;
        end

        // register file
        clear = (execute_pending && execute_edge == edge_count) ? execute(lanes_ready) : '0;

        // commit counters
        for (int k = 0; k < 4; k++) begin
          underflow     = 0;
          pool_count[k] = saturate(pool_count[k] + pool_delta[k], underflow);
          saturated[0] |= underflow;
        end
        underflow           = 0;
        headroom_pool_count = saturate(headroom_pool_count + headroom_pool_delta, underflow);
        saturated[1]        = underflow;
        for (int g = 0; g < 64; g++) begin
          underflow         = 0;
          shared_count[g]   = saturate(shared_count[g] + shared_delta[g], underflow);
          saturated[2]     |= underflow;
          underflow         = 0;
          headroom_count[g] = saturate(headroom_count[g] + headroom_delta[g], underflow);
          saturated[3]     |= underflow;
        end
        for (int l = 0; l < 2; l++)
          for (int e = 0; e < 16; e++) begin
            underflow           = 0;
            egress_count[l][e]  = saturate(egress_count[l][e] + egress_delta[l][e], underflow);
            saturated[4 + l]   |= underflow;
          end
        errors         = (errors & ~clear) | errors_pending;
        errors_pending = saturated;
        xoff           = xoff_next;

        // lane state
        for (int l = 0; l < 2; l++) begin
          lfsr[l] = {lfsr[l][14:0], lfsr[l][15] ^ lfsr[l][13] ^ lfsr[l][12] ^ lfsr[l][10]};
          while (flight[l].size() > 0 && edge_count - flight[l][0].taken >= 6) void'(flight[l].pop_front());
          if (dequeue_taken[l])
            dequeued[l][dequeue_in[l].queue] = (dequeued[l][dequeue_in[l].queue] + int'(dequeue_in[l].cells)) & COUNT_MASK;
          last_dequeue[l]       = dequeue_in[l];
          last_dequeue_taken[l] = dequeue_taken[l];
        end
        if (init_count < INIT_CYCLES) init_count++;
      end

      // AXI slave; capture mode forces the aclk gate open. The ready gate
      // samples the core's busy state as held before this edge.
      if (axi.aclken === 1'b1 || capture) begin
        axi_edge(axi, port);
        if (axi.aresetn === 1'b1) ready_gate = !busy_sample;
      end

      // samples for the requests in flight
      if (!reset_edge) begin
        for (int l = 0; l < 2; l++) begin
          for (int i = 0; i < flight[l].size(); i++) begin
            aqm_request r = flight[l][i];
            longint     age = edge_count - r.taken;
            if (age == 1) begin
              int color = (r.color == 3) ? 2 : r.color;
              for (int w = 0; w < 6; w++) r.entry[w] = profile_entry[r.profile][color][w];
              r.weight = profile_weight[r.profile];
              r.random = int'(lfsr[l]);
              r.xoff   = xoff[r.group];
            end
            if (age == 2) begin
              r.port_count = egress_count[l][r.queue >> 4];
              r.port_alpha = port_alpha;
            end
            if (age == 3) begin
              r.avg_restart = avg_restart;
              decide(l, r);
            end
          end
          if (request_taken[l]) begin
            aqm_request r = new();
            req_t       q = request_in[l];
            r.taken          = edge_count;
            r.queue          = int'(q.queue);
            r.group          = 2 * int'(q.port) + int'(q.pg);
            r.color          = int'(q.color);
            r.cells          = int'(q.cells);
            r.lossless       = q.lossless;
            r.dequeued       = dequeued_before[l];
            r.profile        = queue_profile[l][r.queue];
            for (int k = 0; k < 4; k++) r.free_pool[k] = free_space(k);
            r.group_headroom = headroom_count[r.group];
            r.pool_headroom  = headroom_pool_count;
            r.group_limit    = headroom_group_limit;
            r.pool_limit     = headroom_pool_size;
            flight[l].push_back(r);
          end
        end
      end

      update_outputs();
    endfunction

    // ========================================================================
    // Outputs
    // ========================================================================

    function void update_outputs();
      for (int l = 0; l < 2; l++) begin
        ready[l] = core_known && !reset_held && init_count >= INIT_CYCLES;
        rsp[l]   = '0;
        rsp_pool_known[l]   = 1;
        rsp_mark_known[l]   = 1;
        rsp_reason_loose[l] = 0;
        for (int i = 0; i < flight[l].size(); i++) begin
          aqm_request r = flight[l][i];
          if (edge_count - r.taken == 5) begin
            rsp[l].valid  = 1'b1;
            rsp[l].admit  = r.admit;
            rsp[l].mark   = r.mark;
            rsp[l].hdrm   = r.hdrm;
            rsp[l].pool   = 2'(r.pool);
            rsp[l].reason = 3'(r.reason);
            rsp_pool_known[l]   = r.pool_known;
            rsp_mark_known[l]   = r.mark_known;
            rsp_reason_loose[l] = r.reason_loose;
          end
        end
      end

      axi_known       = core_known && axi_reset_seen;
      response_known  = !capture || !busy;
      axi_out.awready = awready_reg && ready_gate;
      axi_out.wready  = wready_reg && ready_gate;
      axi_out.arready = arready_reg && ready_gate;
      axi_out.bvalid  = bvalid_reg;
      axi_out.bresp   = bresp_reg;
      axi_out.rvalid  = rvalid_reg;
      axi_out.rdata   = rdata_reg;
      axi_out.rresp   = rresp_reg;
    endfunction

    // ========================================================================
    // Inspection
    // ========================================================================

    function int unsigned pool_usage(int k);
      return pool_count[k];
    endfunction

    function int unsigned hdrm_pool_usage();
      return headroom_pool_count;
    endfunction

    function int unsigned ingress_shared(int g);
      return shared_count[g];
    endfunction

    function int unsigned ingress_headroom(int g);
      return headroom_count[g];
    endfunction

    function int unsigned port_count(int lane, int e);
      return egress_count[lane][e];
    endfunction

    function int unsigned queue_occupancy(int lane, int q);
      return (enqueued[lane][q] - dequeued[lane][q]) & COUNT_MASK;
    endfunction

  endclass

endpackage
