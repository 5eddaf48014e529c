// ---------------------------------------------------------------------------
// aqm_shared.sv : reset, counters, profiles and configuration port
// ---------------------------------------------------------------------------

module aqm_shared #(
  parameter int NUM_PROFILES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,
  output logic              core_reset,

  // flow control
  output logic [63:0]       pfc_xoff,

  // AXI4-Lite slave
  input  logic              s_axi_aclken,
  input  logic              s_axi_aresetn,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // to both lanes
  output logic [3:0][16:0]  free_pool,
  output logic [63:0]       xoff,
  output logic [63:0]       hdrm_ok,
  output logic              hpool_ok,
  output logic [3:0]        port_alpha,
  output logic              avg_restart,
  output logic [7:0]        qprof_addr,
  output logic [3:0]        qprof_wdata,
  output logic [7:0]        qprof_raddr,

  // lane A
  input  logic              ready_a,
  input  logic [3:0]        prof_index_a,
  input  logic [1:0]        prof_color_a,
  output logic [113:0]      prof_entry_a,
  output logic [3:0]        prof_weight_a,
  output logic              qprof_we_a,
  input  logic [3:0]        qprof_rdata_a,
  input  logic              enq_valid_a,
  input  logic              enq_hdrm_a,
  input  logic              enq_lossless_a,
  input  logic [5:0]        enq_group_a,
  input  logic [1:0]        enq_pool_a,
  input  logic [5:0]        enq_cells_a,
  input  logic              deq_valid_a,
  input  logic              deq_hdrm_a,
  input  logic              deq_lossless_a,
  input  logic [5:0]        deq_group_a,
  input  logic [1:0]        deq_pool_a,
  input  logic [5:0]        deq_cells_a,
  input  logic [15:0][16:0] port_count_a,
  input  logic              port_underflow_a,
  input  logic              queue_underflow_a,

  // lane B
  input  logic              ready_b,
  input  logic [3:0]        prof_index_b,
  input  logic [1:0]        prof_color_b,
  output logic [113:0]      prof_entry_b,
  output logic [3:0]        prof_weight_b,
  output logic              qprof_we_b,
  input  logic [3:0]        qprof_rdata_b,
  input  logic              enq_valid_b,
  input  logic              enq_hdrm_b,
  input  logic              enq_lossless_b,
  input  logic [5:0]        enq_group_b,
  input  logic [1:0]        enq_pool_b,
  input  logic [5:0]        enq_cells_b,
  input  logic              deq_valid_b,
  input  logic              deq_hdrm_b,
  input  logic              deq_lossless_b,
  input  logic [5:0]        deq_group_b,
  input  logic [1:0]        deq_pool_b,
  input  logic [5:0]        deq_cells_b,
  input  logic [15:0][16:0] port_count_b,
  input  logic              port_underflow_b,
  input  logic              queue_underflow_b
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_sync_n;

  aqm_sync #(
    .STAGES (2)
  ) u_rst_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .sync_out (rst_sync_n)
  );

  assign core_reset = scan_mode ? !rst_n : !rst_sync_n;

  // Initialization count
  // The lanes' ready registers sit at the die's west and east edges, too far
  // from the AXI outputs on the north edge for the ready gating, so the same
  // count of 129 edges after the reset is kept here.
  logic [7:0] init_count;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else begin
      if (!init_count[7]) begin
        init_count <= init_count + 8'd1;
      end
      init_done <= init_count[7];
    end
  end

  // Transfers fail until both lanes are ready
  logic core_busy;

  assign core_busy = core_reset | !init_done;

  // ==========================================================================
  // AXI clock
  // ==========================================================================

  logic aclk;

  aqm_clock_gate u_aclk_gate (
    .clk       (clk),
    .enable    (s_axi_aclken),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .gated_clk (aclk)
  );

  // ==========================================================================
  // Ingress accounting
  // ==========================================================================

  logic [3:0][16:0]  pool_size;
  logic [16:0]       hdrm_pool_size;
  logic [16:0]       hdrm_group_limit;
  logic [3:0]        xoff_alpha;
  logic [1:0]        xoff_pool;
  logic [16:0]       xoff_hysteresis;
  logic [3:0][16:0]  pool_usage;
  logic [16:0]       hdrm_pool_usage;
  logic [63:0][16:0] ingress_shared;
  logic [63:0][16:0] ingress_headroom;
  logic              pool_underflow;
  logic              hdrm_pool_underflow;
  logic              shared_underflow;
  logic              headroom_underflow;

  aqm_ingress u_ingress (
    .clk                 (clk),
    .core_reset          (core_reset),
    .pool_size           (pool_size),
    .hdrm_pool_size      (hdrm_pool_size),
    .hdrm_group_limit    (hdrm_group_limit),
    .xoff_alpha          (xoff_alpha),
    .xoff_pool           (xoff_pool),
    .xoff_hysteresis     (xoff_hysteresis),
    .enq_valid           ({enq_valid_b, enq_valid_a}),
    .enq_hdrm            ({enq_hdrm_b, enq_hdrm_a}),
    .enq_lossless        ({enq_lossless_b, enq_lossless_a}),
    .enq_group           ({enq_group_b, enq_group_a}),
    .enq_pool            ({enq_pool_b, enq_pool_a}),
    .enq_cells           ({enq_cells_b, enq_cells_a}),
    .deq_valid           ({deq_valid_b, deq_valid_a}),
    .deq_hdrm            ({deq_hdrm_b, deq_hdrm_a}),
    .deq_lossless        ({deq_lossless_b, deq_lossless_a}),
    .deq_group           ({deq_group_b, deq_group_a}),
    .deq_pool            ({deq_pool_b, deq_pool_a}),
    .deq_cells           ({deq_cells_b, deq_cells_a}),
    .pool_usage          (pool_usage),
    .hdrm_pool_usage     (hdrm_pool_usage),
    .ingress_shared      (ingress_shared),
    .ingress_headroom    (ingress_headroom),
    .free_pool           (free_pool),
    .xoff                (xoff),
    .hdrm_ok             (hdrm_ok),
    .hpool_ok            (hpool_ok),
    .pool_underflow      (pool_underflow),
    .hdrm_pool_underflow (hdrm_pool_underflow),
    .shared_underflow    (shared_underflow),
    .headroom_underflow  (headroom_underflow)
  );

  assign pfc_xoff = xoff;

  // ==========================================================================
  // Profile table
  // ==========================================================================

  logic        profile_write;
  logic [3:0]  profile_index;
  logic [1:0]  profile_color;
  logic [2:0]  profile_word;
  logic [31:0] profile_data;
  logic [3:0]  profile_strobe;
  logic [31:0] profile_read_data;

  aqm_profiles #(
    .NUM_PROFILES (NUM_PROFILES)
  ) u_profiles (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .write_valid  (profile_write),
    .write_index  (profile_index),
    .write_color  (profile_color),
    .write_word   (profile_word),
    .write_data   (profile_data),
    .write_strobe (profile_strobe),
    .read_index   (profile_index),
    .read_color   (profile_color),
    .read_word    (profile_word),
    .read_data    (profile_read_data),
    .prof_index   ({prof_index_b, prof_index_a}),
    .prof_color   ({prof_color_b, prof_color_a}),
    .prof_entry   ({prof_entry_b, prof_entry_a}),
    .prof_weight  ({prof_weight_b, prof_weight_a})
  );

  // ==========================================================================
  // AXI slave and register file
  // ==========================================================================

  logic        issue_valid;
  logic        issue_write;
  logic [15:0] issue_addr;
  logic [31:0] issue_data;
  logic [3:0]  issue_strobe;
  logic        response_error;
  logic [31:0] response_data;

  aqm_axi u_axi (
    .aclk           (aclk),
    .core_busy      (core_busy),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_data     (issue_data),
    .issue_strobe   (issue_strobe),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // STATUS shows the ready outputs as the lanes' ports carry them.
  logic [1:0] lane_ready;

  assign lane_ready = {ready_b & !core_reset, ready_a & !core_reset};

  aqm_regs #(
    .NUM_PROFILES (NUM_PROFILES)
  ) u_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_busy           (core_busy),
    .s_axi_aclken        (s_axi_aclken),
    .lane_ready          (lane_ready),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_addr          (issue_addr),
    .issue_data          (issue_data),
    .issue_strobe        (issue_strobe),
    .response_error      (response_error),
    .response_data       (response_data),
    .pool_size           (pool_size),
    .hdrm_pool_size      (hdrm_pool_size),
    .hdrm_group_limit    (hdrm_group_limit),
    .xoff_alpha          (xoff_alpha),
    .xoff_pool           (xoff_pool),
    .xoff_hysteresis     (xoff_hysteresis),
    .port_alpha          (port_alpha),
    .avg_restart         (avg_restart),
    .pool_usage          (pool_usage),
    .hdrm_pool_usage     (hdrm_pool_usage),
    .ingress_shared      (ingress_shared),
    .ingress_headroom    (ingress_headroom),
    .port_count_a        (port_count_a),
    .port_count_b        (port_count_b),
    .xoff                (xoff),
    .pool_underflow      (pool_underflow),
    .hdrm_pool_underflow (hdrm_pool_underflow),
    .shared_underflow    (shared_underflow),
    .headroom_underflow  (headroom_underflow),
    .port_underflow      ({port_underflow_b, port_underflow_a}),
    .queue_underflow     ({queue_underflow_b, queue_underflow_a}),
    .profile_write       (profile_write),
    .profile_index       (profile_index),
    .profile_color       (profile_color),
    .profile_word        (profile_word),
    .profile_data        (profile_data),
    .profile_strobe      (profile_strobe),
    .profile_read_data   (profile_read_data),
    .qprof_we            ({qprof_we_b, qprof_we_a}),
    .qprof_addr          (qprof_addr),
    .qprof_wdata         (qprof_wdata),
    .qprof_raddr         (qprof_raddr),
    .qprof_rdata         ({qprof_rdata_b, qprof_rdata_a})
  );

endmodule
