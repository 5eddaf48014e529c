// ---------------------------------------------------------------------------
// aqm_lane.sv : admission pipeline of one lane
// ---------------------------------------------------------------------------

module aqm_lane
  import aqm_pkg::*;
#(
  parameter int LANE         = 0,
  parameter int NUM_PROFILES = 16
) (
  input  logic                                          clk,
  input  logic                                          core_reset,
  output logic                                          ready,

  // requests
  input  logic                                          req_valid,
  input  logic [7:0]                                    req_queue,
  input  logic [4:0]                                    req_port,
  input  logic                                          req_lossless,
  input  logic                                          req_pg,
  input  logic [1:0]                                    req_color,
  input  logic [CELLS_WIDTH-1:0]                        req_cells,

  // dequeue updates
  input  logic                                          update_valid,
  input  logic [7:0]                                    update_queue,
  input  logic [4:0]                                    update_port,
  input  logic                                          update_lossless,
  input  logic                                          update_pg,
  input  logic [CELLS_WIDTH-1:0]                        update_cells,
  input  logic                                          update_hdrm,
  input  logic [1:0]                                    update_pool,

  // responses
  output logic                                          rsp_valid,
  output logic                                          rsp_admit,
  output logic                                          rsp_mark,
  output logic                                          rsp_hdrm,
  output logic [1:0]                                    rsp_pool,
  output logic [2:0]                                    rsp_reason,

  // shared state
  input  logic [NUM_POOLS-1:0][COUNT_WIDTH-1:0]         free_pool,
  input  logic [NUM_GROUPS-1:0]                         xoff,
  input  logic [NUM_GROUPS-1:0]                         hdrm_ok,
  input  logic                                          hpool_ok,
  input  logic [3:0]                                    port_alpha,
  input  logic                                          avg_restart,

  // profile table
  output logic [3:0]                                    prof_index,
  output logic [1:0]                                    prof_color,
  input  logic [ENTRY_WIDTH-1:0]                        prof_entry,
  input  logic [3:0]                                    prof_weight,

  // queue profile indexes
  input  logic                                          qprof_we,
  input  logic [7:0]                                    qprof_addr,
  input  logic [3:0]                                    qprof_wdata,
  input  logic [7:0]                                    qprof_raddr,
  output logic [3:0]                                    qprof_rdata,

  // charge of an admitted packet, after edge t+5
  output logic                                          enq_valid,
  output logic                                          enq_hdrm,
  output logic                                          enq_lossless,
  output logic [5:0]                                    enq_group,
  output logic [1:0]                                    enq_pool,
  output logic [CELLS_WIDTH-1:0]                        enq_cells,

  // dequeue input register, after edge s
  output logic                                          deq_valid,
  output logic                                          deq_hdrm,
  output logic                                          deq_lossless,
  output logic [5:0]                                    deq_group,
  output logic [1:0]                                    deq_pool,
  output logic [CELLS_WIDTH-1:0]                        deq_cells,

  // counters and errors
  output logic [NUM_EGRESS_PORTS-1:0][COUNT_WIDTH-1:0]  port_count,
  output logic                                          port_underflow,
  output logic                                          queue_underflow
);

  // ==========================================================================
  // Ready and memory initialization
  // ==========================================================================

  logic       init_active;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_active  <= 1'b1;
      init_address <= '0;
      ready        <= 1'b0;
    end else begin
      if (init_active) begin
        init_address <= init_address + 7'd1;
        if (init_address == 7'd127) begin
          init_active <= 1'b0;
        end
      end
      ready <= !init_active;
    end
  end

  // ==========================================================================
  // Queue profile indexes
  // ==========================================================================

  // The register file refuses an index of NUM_PROFILES or more and reset
  // clears the table, so only the bits that a legal index needs are kept.
  // Reads return zeros above them.
  localparam int PROFILE_BITS = (NUM_PROFILES > 1) ? $clog2(NUM_PROFILES) : 1;

  logic [NUM_QUEUES-1:0][PROFILE_BITS-1:0] queue_profile;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_profile <= '0;
    end else if (qprof_we) begin
      queue_profile[qprof_addr] <= qprof_wdata[PROFILE_BITS-1:0];
    end
  end

  assign qprof_rdata = 4'(queue_profile[qprof_raddr]);

  // ==========================================================================
  // Random source
  // ==========================================================================

  logic [LFSR_WIDTH-1:0] lfsr;

  aqm_lfsr #(
    .SEED (LANE == 0 ? LFSR_SEED_A : LFSR_SEED_B)
  ) u_lfsr (
    .clk        (clk),
    .core_reset (core_reset),
    .value      (lfsr)
  );

  // ==========================================================================
  // Request input register (edge t)
  // ==========================================================================

  logic       stage0_valid;
  logic [7:0] stage0_queue;
  logic [4:0] stage0_port;
  logic       stage0_lossless;
  logic       stage0_pg;
  logic [1:0] stage0_color;
  logic [5:0] stage0_cells;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= req_valid & ready;
    end
    stage0_queue    <= req_queue;
    stage0_port     <= req_port;
    stage0_lossless <= req_lossless;
    stage0_pg       <= req_pg;
    stage0_color    <= req_color;
    stage0_cells    <= req_cells;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic                     even_write;
  logic                     odd_write;
  logic [6:0]               state_write_address;
  logic [63:0]              state_write_data;
  logic [63:0]              even_read_data;
  logic [63:0]              odd_read_data;
  logic                     count_valid;
  logic [7:0]               count_queue;
  logic [16:0]              count_value;
  logic                     dequeue_write;
  logic [6:0]               dequeue_write_address;
  logic [63:0]              dequeue_write_data;
  logic [63:0]              dequeue_write_mask;
  logic [63:0]              dequeue_enqueue_read_data;
  logic [63:0]              dequeue_dequeue_read_data;
  logic                     dequeue_read_enable;
  logic [6:0]               dequeue_read_address;
  logic                     loop_valid;
  logic [7:0]               loop_queue;
  logic [16:0]              loop_count;
  logic [AVERAGE_WIDTH-1:0] loop_average;

  // Write ports are driven from the loop and count registers, and by the
  // initialization counter after a reset.
  assign even_write          = init_active | (loop_valid & !loop_queue[0]);
  assign odd_write           = init_active | (loop_valid & loop_queue[0]);
  assign state_write_address = init_active ? init_address : loop_queue[7:1];
  assign state_write_data    = init_active ? '0 : {15'd0, loop_average, loop_count};

  assign dequeue_write         = init_active | count_valid;
  assign dequeue_write_address = init_active ? init_address : count_queue[7:1];
  assign dequeue_write_data    = init_active ? '0 : {15'd0, count_value, 15'd0, count_value};

  // Bits outside the two counts always take zeros.
  assign dequeue_write_mask[63:49] = '1;
  assign dequeue_write_mask[48:32] = {17{init_active | count_queue[0]}};
  assign dequeue_write_mask[31:17] = '1;
  assign dequeue_write_mask[16:0]  = {17{init_active | !count_queue[0]}};

  aqm_sram_1r1w u_qs_even (
    .clk           (clk),
    .read_enable   (stage0_valid & !stage0_queue[0]),
    .read_address  (stage0_queue[7:1]),
    .read_data     (even_read_data),
    .write_enable  (even_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    ('1)
  );

  aqm_sram_1r1w u_qs_odd (
    .clk           (clk),
    .read_enable   (stage0_valid & stage0_queue[0]),
    .read_address  (stage0_queue[7:1]),
    .read_data     (odd_read_data),
    .write_enable  (odd_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    ('1)
  );

  aqm_sram_1r1w u_deq_enq (
    .clk           (clk),
    .read_enable   (stage0_valid),
    .read_address  (stage0_queue[7:1]),
    .read_data     (dequeue_enqueue_read_data),
    .write_enable  (dequeue_write),
    .write_address (dequeue_write_address),
    .write_data    (dequeue_write_data),
    .write_mask    (dequeue_write_mask)
  );

  aqm_sram_1r1w u_deq_deq (
    .clk           (clk),
    .read_enable   (dequeue_read_enable),
    .read_address  (dequeue_read_address),
    .read_data     (dequeue_dequeue_read_data),
    .write_enable  (dequeue_write),
    .write_address (dequeue_write_address),
    .write_data    (dequeue_write_data),
    .write_mask    (dequeue_write_mask)
  );

  // ==========================================================================
  // Profile index and memory read (edge t+1)
  // ==========================================================================

  logic                    stage1_valid;
  logic [7:0]              stage1_queue;
  logic                    stage1_lossless;
  logic [5:0]              stage1_group;
  logic [5:0]              stage1_cells;
  logic [PROFILE_BITS-1:0] stage1_profile;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
    stage1_queue    <= stage0_queue;
    stage1_lossless <= stage0_lossless;
    stage1_group    <= {stage0_port, stage0_pg};
    stage1_cells    <= stage0_cells;
    stage1_profile  <= queue_profile[stage0_queue];
    prof_color      <= stage0_color[1] ? 2'd2 : stage0_color;
  end

  assign prof_index = 4'(stage1_profile);

  // ==========================================================================
  // Profile, random value and memory data (edge t+2)
  // ==========================================================================

  prof_entry_t      stage2_entry;
  logic [3:0]       stage2_weight;
  logic [15:0]      stage2_random;
  logic             stage2_valid;
  logic [7:0]       stage2_queue;
  logic             stage2_lossless;
  logic [5:0]       stage2_group;
  logic [5:0]       stage2_cells;
  logic             stage2_xoff;
  logic             stage2_headroom_ok;
  logic [16:0]      stage2_count;
  logic [31:0]      stage2_average;
  logic [16:0]      stage2_dequeue;
  logic [3:0][16:0] stage2_free_pool;

  // The shared registers are copied at every edge, so after t+2 they hold
  // the values after t+1. The group's XOFF and headroom bits are picked
  // before the copy.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_entry       <= prof_entry_t'(prof_entry);
    stage2_weight      <= prof_weight;
    stage2_random      <= lfsr;
    stage2_queue       <= stage1_queue;
    stage2_lossless    <= stage1_lossless;
    stage2_group       <= stage1_group;
    stage2_cells       <= stage1_cells;
    stage2_xoff        <= xoff[stage1_group];
    stage2_headroom_ok <= hdrm_ok[stage1_group] & hpool_ok;
    stage2_free_pool   <= free_pool;
    if (stage1_queue[0]) begin
      stage2_count   <= odd_read_data[16:0];
      stage2_average <= odd_read_data[48:17];
      stage2_dequeue <= dequeue_enqueue_read_data[48:32];
    end else begin
      stage2_count   <= even_read_data[16:0];
      stage2_average <= even_read_data[48:17];
      stage2_dequeue <= dequeue_enqueue_read_data[16:0];
    end
  end

  // ==========================================================================
  // Thresholds (edge t+3)
  // ==========================================================================

  logic [17:0] mark_threshold;
  logic        mark_random;
  logic [16:0] mark_max;
  logic        mark_at_zero;
  logic [17:0] drop_threshold;
  logic        drop_random;
  logic [16:0] drop_max;
  logic        drop_at_zero;
  logic [16:0] queue_free;
  logic        queue_fail_at_zero;
  logic        port_fail;
  logic        pool_fail;
  logic        illegal;

  aqm_threshold u_threshold (
    .entry              (stage2_entry),
    .random             (stage2_random),
    .cells              (stage2_cells),
    .egress_port        (stage2_queue[7:4]),
    .free_pool          (stage2_free_pool),
    .port_count         (port_count),
    .port_alpha         (port_alpha),
    .mark_threshold     (mark_threshold),
    .mark_random        (mark_random),
    .mark_max           (mark_max),
    .mark_at_zero       (mark_at_zero),
    .drop_threshold     (drop_threshold),
    .drop_random        (drop_random),
    .drop_max           (drop_max),
    .drop_at_zero       (drop_at_zero),
    .queue_free         (queue_free),
    .queue_fail_at_zero (queue_fail_at_zero),
    .port_fail          (port_fail),
    .pool_fail          (pool_fail),
    .illegal            (illegal)
  );

  // ==========================================================================
  // Dequeue path
  // ==========================================================================

  logic [3:0]  taken_egress;
  logic [16:0] dequeue_count;

  aqm_dequeue u_dequeue (
    .clk             (clk),
    .core_reset      (core_reset),
    .ready           (ready),
    .update_valid    (update_valid),
    .update_queue    (update_queue),
    .update_port     (update_port),
    .update_lossless (update_lossless),
    .update_pg       (update_pg),
    .update_cells    (update_cells),
    .update_hdrm     (update_hdrm),
    .update_pool     (update_pool),
    .taken_valid     (deq_valid),
    .taken_egress    (taken_egress),
    .taken_hdrm      (deq_hdrm),
    .taken_lossless  (deq_lossless),
    .taken_group     (deq_group),
    .taken_pool      (deq_pool),
    .taken_cells     (deq_cells),
    .read_enable     (dequeue_read_enable),
    .read_address    (dequeue_read_address),
    .read_even       (dequeue_dequeue_read_data[16:0]),
    .read_odd        (dequeue_dequeue_read_data[48:32]),
    .count_valid     (count_valid),
    .count_queue     (count_queue),
    .count_value     (count_value),
    .lookup_queue    (stage2_queue),
    .lookup_stored   (stage2_dequeue),
    .lookup_count    (dequeue_count)
  );

  // ==========================================================================
  // Queue state and decision (edges t+3 and t+4)
  // ==========================================================================

  logic       loop_admit;
  logic       loop_mark;
  logic       loop_hdrm;
  logic [1:0] loop_pool;
  logic [2:0] loop_reason;
  logic       loop_underflow;
  logic [5:0] loop_cells;
  logic       loop_lossless;
  logic [5:0] loop_group;

  aqm_queue_state u_queue_state (
    .clk                 (clk),
    .core_reset          (core_reset),
    .request_valid       (stage2_valid),
    .request_queue       (stage2_queue),
    .request_cells       (stage2_cells),
    .request_lossless    (stage2_lossless),
    .request_group       (stage2_group),
    .request_pool        (stage2_entry.pool),
    .request_weight      (stage2_weight),
    .request_xoff        (stage2_xoff),
    .request_headroom_ok (stage2_headroom_ok),
    .stored_count        (stage2_count),
    .stored_average      (stage2_average),
    .dequeue_count       (dequeue_count),
    .mark_threshold      (mark_threshold),
    .mark_random         (mark_random),
    .mark_max            (mark_max),
    .mark_at_zero        (mark_at_zero),
    .drop_threshold      (drop_threshold),
    .drop_random         (drop_random),
    .drop_max            (drop_max),
    .drop_at_zero        (drop_at_zero),
    .queue_free          (queue_free),
    .queue_fail_at_zero  (queue_fail_at_zero),
    .port_fail           (port_fail),
    .pool_fail           (pool_fail),
    .illegal             (illegal),
    .avg_restart         (avg_restart),
    .loop_valid          (loop_valid),
    .loop_queue          (loop_queue),
    .loop_count          (loop_count),
    .loop_average        (loop_average),
    .loop_admit          (loop_admit),
    .loop_mark           (loop_mark),
    .loop_hdrm           (loop_hdrm),
    .loop_pool           (loop_pool),
    .loop_reason         (loop_reason),
    .loop_underflow      (loop_underflow),
    .loop_cells          (loop_cells),
    .loop_lossless       (loop_lossless),
    .loop_group          (loop_group)
  );

  // ==========================================================================
  // Egress-port counters
  // ==========================================================================

  aqm_port_count u_port_count (
    .clk           (clk),
    .core_reset    (core_reset),
    .add_valid     (loop_admit),
    .add_port      (loop_queue[7:4]),
    .add_cells     (loop_cells),
    .release_valid (deq_valid),
    .release_port  (taken_egress),
    .release_cells (deq_cells),
    .count         (port_count),
    .underflow     (port_underflow)
  );

  // ==========================================================================
  // Response and charge (edge t+5)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid       <= 1'b0;
      rsp_admit       <= 1'b0;
      rsp_mark        <= 1'b0;
      rsp_hdrm        <= 1'b0;
      rsp_pool        <= '0;
      rsp_reason      <= '0;
      enq_lossless    <= 1'b0;
      enq_group       <= '0;
      enq_cells       <= '0;
      queue_underflow <= 1'b0;
    end else begin
      rsp_valid       <= loop_valid;
      rsp_admit       <= loop_admit;
      rsp_mark        <= loop_valid & loop_mark;
      rsp_hdrm        <= loop_valid & loop_hdrm;
      rsp_pool        <= loop_valid ? loop_pool : 2'd0;
      rsp_reason      <= loop_valid ? loop_reason : 3'd0;
      enq_lossless    <= loop_lossless;
      enq_group       <= loop_group;
      enq_cells       <= loop_cells;
      queue_underflow <= loop_underflow;
    end
  end

  assign enq_valid = rsp_admit;
  assign enq_hdrm  = rsp_hdrm;
  assign enq_pool  = rsp_pool;

endmodule
