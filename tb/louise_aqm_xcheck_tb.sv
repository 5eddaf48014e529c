// ============================================================================
// louise_aqm_xcheck_tb.sv  Known control outputs after reset, four states
// ============================================================================

`timescale 1ns / 1ps

module louise_aqm_xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aclken = 1'b0;
  logic        aresetn = 1'b0;

  wire         a_ready;
  wire         b_ready;
  wire         a_rsp_valid;
  wire         b_rsp_valid;
  wire  [63:0] pfc_xoff;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;

  // Every data input is left unknown, as it may be in a real reset
  louise_aqm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .a_ready        (a_ready),
    .a_req_valid    (1'b0),
    .a_req_queue    (8'bx),
    .a_req_port     (5'bx),
    .a_req_lossless (1'bx),
    .a_req_pg       (1'bx),
    .a_req_color    (2'bx),
    .a_req_cells    (6'bx),
    .a_deq_valid    (1'b0),
    .a_deq_queue    (8'bx),
    .a_deq_port     (5'bx),
    .a_deq_lossless (1'bx),
    .a_deq_pg       (1'bx),
    .a_deq_cells    (6'bx),
    .a_deq_hdrm     (1'bx),
    .a_deq_pool     (2'bx),
    .a_rsp_valid    (a_rsp_valid),
    .a_rsp_admit    (),
    .a_rsp_mark     (),
    .a_rsp_hdrm     (),
    .a_rsp_pool     (),
    .a_rsp_reason   (),
    .b_ready        (b_ready),
    .b_req_valid    (1'b0),
    .b_req_queue    (8'bx),
    .b_req_port     (5'bx),
    .b_req_lossless (1'bx),
    .b_req_pg       (1'bx),
    .b_req_color    (2'bx),
    .b_req_cells    (6'bx),
    .b_deq_valid    (1'b0),
    .b_deq_queue    (8'bx),
    .b_deq_port     (5'bx),
    .b_deq_lossless (1'bx),
    .b_deq_pg       (1'bx),
    .b_deq_cells    (6'bx),
    .b_deq_hdrm     (1'bx),
    .b_deq_pool     (2'bx),
    .b_rsp_valid    (b_rsp_valid),
    .b_rsp_admit    (),
    .b_rsp_mark     (),
    .b_rsp_hdrm     (),
    .b_rsp_pool     (),
    .b_rsp_reason   (),
    .pfc_xoff       (pfc_xoff),
    .s_axi_aclken   (aclken),
    .s_axi_aresetn  (aresetn),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (16'bx),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'bx),
    .s_axi_wstrb    (4'bx),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (16'bx),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'bx),
    .scan_out       ()
  );

  always #0.588 clk = !clk;

  // aclk phase: high in every second cycle
  always @(posedge clk) aclken <= !aclken;

  // ----- checks ---------------------------------------------------------------
  task automatic check_known(input string when);
    logic [72:0] controls;
    controls = {a_ready, b_ready, a_rsp_valid, b_rsp_valid, pfc_xoff,
                s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if ($isunknown(controls)) begin
      $error("XCHECK FAIL %s: unknown control output %b", when, controls);
    end
  endtask

  initial begin
    // Both resets from power-up, for twice their minimum lengths. The core
    // reset acts from the second edge and the AXI reset at the first aclk
    // edge, so every control output must be known well before release.
    repeat (4) @(negedge clk);
    repeat (2) begin
      @(negedge clk);
      check_known("in reset");
    end
    aresetn = 1'b1;
    rst_n   = 1'b1;
    repeat (3) begin
      @(negedge clk);
      check_known("leaving reset");
    end

    // Through initialization to ready
    repeat (140) begin
      @(negedge clk);
      check_known("during initialization");
    end
    if (a_ready !== 1'b1 || b_ready !== 1'b1) begin
      $error("XCHECK FAIL lanes not ready after initialization");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
