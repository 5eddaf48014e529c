// ---------------------------------------------------------------------------
// louise_aqm.sv : Louise-AQM top level
// ---------------------------------------------------------------------------

module louise_aqm #(
  parameter int NUM_PROFILES = aqm_config_pkg::NUM_PROFILES
) (
  input  logic        clk,
  input  logic        rst_n,

  // lane A
  output logic        a_ready,
  input  logic        a_req_valid,
  input  logic [7:0]  a_req_queue,
  input  logic [4:0]  a_req_port,
  input  logic        a_req_lossless,
  input  logic        a_req_pg,
  input  logic [1:0]  a_req_color,
  input  logic [5:0]  a_req_cells,
  input  logic        a_deq_valid,
  input  logic [7:0]  a_deq_queue,
  input  logic [4:0]  a_deq_port,
  input  logic        a_deq_lossless,
  input  logic        a_deq_pg,
  input  logic [5:0]  a_deq_cells,
  input  logic        a_deq_hdrm,
  input  logic [1:0]  a_deq_pool,
  output logic        a_rsp_valid,
  output logic        a_rsp_admit,
  output logic        a_rsp_mark,
  output logic        a_rsp_hdrm,
  output logic [1:0]  a_rsp_pool,
  output logic [2:0]  a_rsp_reason,

  // lane B
  output logic        b_ready,
  input  logic        b_req_valid,
  input  logic [7:0]  b_req_queue,
  input  logic [4:0]  b_req_port,
  input  logic        b_req_lossless,
  input  logic        b_req_pg,
  input  logic [1:0]  b_req_color,
  input  logic [5:0]  b_req_cells,
  input  logic        b_deq_valid,
  input  logic [7:0]  b_deq_queue,
  input  logic [4:0]  b_deq_port,
  input  logic        b_deq_lossless,
  input  logic        b_deq_pg,
  input  logic [5:0]  b_deq_cells,
  input  logic        b_deq_hdrm,
  input  logic [1:0]  b_deq_pool,
  output logic        b_rsp_valid,
  output logic        b_rsp_admit,
  output logic        b_rsp_mark,
  output logic        b_rsp_hdrm,
  output logic [1:0]  b_rsp_pool,
  output logic [2:0]  b_rsp_reason,

  // flow control
  output logic [63:0] pfc_xoff,

  // AXI4-Lite slave
  input  logic        s_axi_aclken,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Lane and shared signals
  // ==========================================================================

  logic              core_reset;

  logic [3:0][16:0]  free_pool;
  logic [63:0]       xoff;
  logic [63:0]       hdrm_ok;
  logic              hpool_ok;
  logic [3:0]        port_alpha;
  logic              avg_restart;
  logic [7:0]        qprof_addr;
  logic [3:0]        qprof_wdata;
  logic [7:0]        qprof_raddr;


  logic              ready_a;
  logic [3:0]        prof_index_a;
  logic [1:0]        prof_color_a;
  logic [113:0]      prof_entry_a;
  logic [3:0]        prof_weight_a;
  logic              qprof_we_a;
  logic [3:0]        qprof_rdata_a;
  logic              enq_valid_a;
  logic              enq_hdrm_a;
  logic              enq_lossless_a;
  logic [5:0]        enq_group_a;
  logic [1:0]        enq_pool_a;
  logic [5:0]        enq_cells_a;
  logic              deq_valid_a;
  logic              deq_hdrm_a;
  logic              deq_lossless_a;
  logic [5:0]        deq_group_a;
  logic [1:0]        deq_pool_a;
  logic [5:0]        deq_cells_a;
  logic [15:0][16:0] port_count_a;
  logic              port_underflow_a;
  logic              queue_underflow_a;

  logic              ready_b;
  logic [3:0]        prof_index_b;
  logic [1:0]        prof_color_b;
  logic [113:0]      prof_entry_b;
  logic [3:0]        prof_weight_b;
  logic              qprof_we_b;
  logic [3:0]        qprof_rdata_b;
  logic              enq_valid_b;
  logic              enq_hdrm_b;
  logic              enq_lossless_b;
  logic [5:0]        enq_group_b;
  logic [1:0]        enq_pool_b;
  logic [5:0]        enq_cells_b;
  logic              deq_valid_b;
  logic              deq_hdrm_b;
  logic              deq_lossless_b;
  logic [5:0]        deq_group_b;
  logic [1:0]        deq_pool_b;
  logic [5:0]        deq_cells_b;
  logic [15:0][16:0] port_count_b;
  logic              port_underflow_b;
  logic              queue_underflow_b;

  // ==========================================================================
  // Ready outputs
  // ==========================================================================

  assign a_ready = ready_a & !core_reset;
  assign b_ready = ready_b & !core_reset;

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Lane A
  // ==========================================================================

  aqm_lane #(
    .LANE         (0),
    .NUM_PROFILES (NUM_PROFILES)
  ) u_lane_a (
    .clk             (clk),
    .core_reset      (core_reset),
    .ready           (ready_a),
    .req_valid       (a_req_valid),
    .req_queue       (a_req_queue),
    .req_port        (a_req_port),
    .req_lossless    (a_req_lossless),
    .req_pg          (a_req_pg),
    .req_color       (a_req_color),
    .req_cells       (a_req_cells),
    .update_valid    (a_deq_valid),
    .update_queue    (a_deq_queue),
    .update_port     (a_deq_port),
    .update_lossless (a_deq_lossless),
    .update_pg       (a_deq_pg),
    .update_cells    (a_deq_cells),
    .update_hdrm     (a_deq_hdrm),
    .update_pool     (a_deq_pool),
    .rsp_valid       (a_rsp_valid),
    .rsp_admit       (a_rsp_admit),
    .rsp_mark        (a_rsp_mark),
    .rsp_hdrm        (a_rsp_hdrm),
    .rsp_pool        (a_rsp_pool),
    .rsp_reason      (a_rsp_reason),
    .free_pool       (free_pool),
    .xoff            (xoff),
    .hdrm_ok         (hdrm_ok),
    .hpool_ok        (hpool_ok),
    .port_alpha      (port_alpha),
    .avg_restart     (avg_restart),
    .prof_index      (prof_index_a),
    .prof_color      (prof_color_a),
    .prof_entry      (prof_entry_a),
    .prof_weight     (prof_weight_a),
    .qprof_we        (qprof_we_a),
    .qprof_addr      (qprof_addr),
    .qprof_wdata     (qprof_wdata),
    .qprof_raddr     (qprof_raddr),
    .qprof_rdata     (qprof_rdata_a),
    .enq_valid       (enq_valid_a),
    .enq_hdrm        (enq_hdrm_a),
    .enq_lossless    (enq_lossless_a),
    .enq_group       (enq_group_a),
    .enq_pool        (enq_pool_a),
    .enq_cells       (enq_cells_a),
    .deq_valid       (deq_valid_a),
    .deq_hdrm        (deq_hdrm_a),
    .deq_lossless    (deq_lossless_a),
    .deq_group       (deq_group_a),
    .deq_pool        (deq_pool_a),
    .deq_cells       (deq_cells_a),
    .port_count      (port_count_a),
    .port_underflow  (port_underflow_a),
    .queue_underflow (queue_underflow_a)
  );

  // ==========================================================================
  // Lane B
  // ==========================================================================

  aqm_lane #(
    .LANE         (1),
    .NUM_PROFILES (NUM_PROFILES)
  ) u_lane_b (
    .clk             (clk),
    .core_reset      (core_reset),
    .ready           (ready_b),
    .req_valid       (b_req_valid),
    .req_queue       (b_req_queue),
    .req_port        (b_req_port),
    .req_lossless    (b_req_lossless),
    .req_pg          (b_req_pg),
    .req_color       (b_req_color),
    .req_cells       (b_req_cells),
    .update_valid    (b_deq_valid),
    .update_queue    (b_deq_queue),
    .update_port     (b_deq_port),
    .update_lossless (b_deq_lossless),
    .update_pg       (b_deq_pg),
    .update_cells    (b_deq_cells),
    .update_hdrm     (b_deq_hdrm),
    .update_pool     (b_deq_pool),
    .rsp_valid       (b_rsp_valid),
    .rsp_admit       (b_rsp_admit),
    .rsp_mark        (b_rsp_mark),
    .rsp_hdrm        (b_rsp_hdrm),
    .rsp_pool        (b_rsp_pool),
    .rsp_reason      (b_rsp_reason),
    .free_pool       (free_pool),
    .xoff            (xoff),
    .hdrm_ok         (hdrm_ok),
    .hpool_ok        (hpool_ok),
    .port_alpha      (port_alpha),
    .avg_restart     (avg_restart),
    .prof_index      (prof_index_b),
    .prof_color      (prof_color_b),
    .prof_entry      (prof_entry_b),
    .prof_weight     (prof_weight_b),
    .qprof_we        (qprof_we_b),
    .qprof_addr      (qprof_addr),
    .qprof_wdata     (qprof_wdata),
    .qprof_raddr     (qprof_raddr),
    .qprof_rdata     (qprof_rdata_b),
    .enq_valid       (enq_valid_b),
    .enq_hdrm        (enq_hdrm_b),
    .enq_lossless    (enq_lossless_b),
    .enq_group       (enq_group_b),
    .enq_pool        (enq_pool_b),
    .enq_cells       (enq_cells_b),
    .deq_valid       (deq_valid_b),
    .deq_hdrm        (deq_hdrm_b),
    .deq_lossless    (deq_lossless_b),
    .deq_group       (deq_group_b),
    .deq_pool        (deq_pool_b),
    .deq_cells       (deq_cells_b),
    .port_count      (port_count_b),
    .port_underflow  (port_underflow_b),
    .queue_underflow (queue_underflow_b)
  );

  // ==========================================================================
  // Shared part
  // ==========================================================================

  aqm_shared #(
    .NUM_PROFILES (NUM_PROFILES)
  ) u_shared (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .core_reset        (core_reset),
    .pfc_xoff          (pfc_xoff),
    .s_axi_aclken      (s_axi_aclken),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .free_pool         (free_pool),
    .xoff              (xoff),
    .hdrm_ok           (hdrm_ok),
    .hpool_ok          (hpool_ok),
    .port_alpha        (port_alpha),
    .avg_restart       (avg_restart),
    .qprof_addr        (qprof_addr),
    .qprof_wdata       (qprof_wdata),
    .qprof_raddr       (qprof_raddr),
    .ready_a           (ready_a),
    .prof_index_a      (prof_index_a),
    .prof_color_a      (prof_color_a),
    .prof_entry_a      (prof_entry_a),
    .prof_weight_a     (prof_weight_a),
    .qprof_we_a        (qprof_we_a),
    .qprof_rdata_a     (qprof_rdata_a),
    .enq_valid_a       (enq_valid_a),
    .enq_hdrm_a        (enq_hdrm_a),
    .enq_lossless_a    (enq_lossless_a),
    .enq_group_a       (enq_group_a),
    .enq_pool_a        (enq_pool_a),
    .enq_cells_a       (enq_cells_a),
    .deq_valid_a       (deq_valid_a),
    .deq_hdrm_a        (deq_hdrm_a),
    .deq_lossless_a    (deq_lossless_a),
    .deq_group_a       (deq_group_a),
    .deq_pool_a        (deq_pool_a),
    .deq_cells_a       (deq_cells_a),
    .port_count_a      (port_count_a),
    .port_underflow_a  (port_underflow_a),
    .queue_underflow_a (queue_underflow_a),
    .ready_b           (ready_b),
    .prof_index_b      (prof_index_b),
    .prof_color_b      (prof_color_b),
    .prof_entry_b      (prof_entry_b),
    .prof_weight_b     (prof_weight_b),
    .qprof_we_b        (qprof_we_b),
    .qprof_rdata_b     (qprof_rdata_b),
    .enq_valid_b       (enq_valid_b),
    .enq_hdrm_b        (enq_hdrm_b),
    .enq_lossless_b    (enq_lossless_b),
    .enq_group_b       (enq_group_b),
    .enq_pool_b        (enq_pool_b),
    .enq_cells_b       (enq_cells_b),
    .deq_valid_b       (deq_valid_b),
    .deq_hdrm_b        (deq_hdrm_b),
    .deq_lossless_b    (deq_lossless_b),
    .deq_group_b       (deq_group_b),
    .deq_pool_b        (deq_pool_b),
    .deq_cells_b       (deq_cells_b),
    .port_count_b      (port_count_b),
    .port_underflow_b  (port_underflow_b),
    .queue_underflow_b (queue_underflow_b)
  );

endmodule
