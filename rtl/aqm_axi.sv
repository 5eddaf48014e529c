// ---------------------------------------------------------------------------
// aqm_axi.sv : AXI4-Lite slave on aclk
// ---------------------------------------------------------------------------

module aqm_axi (
  input  logic        aclk,
  input  logic        core_busy,

  // AXI4-Lite slave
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

  // transfer issued to the register file
  output logic        issue_valid,
  output logic        issue_write,
  output logic [15:0] issue_addr,
  output logic [31:0] issue_data,
  output logic [3:0]  issue_strobe,

  // result of the execution, registered on clk
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        ready_gate_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [15:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic [15:0] ar_addr_q;
  logic        busy_q;
  logic        issue_valid_q;
  logic        issue_write_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        resp_error_q;
  logic [31:0] rdata_q;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // The ready gate samples core_busy at aclk edges, so the outputs change at
  // aclk edges only. It follows core_busy one aclk edge late, because the
  // first stage of the reset synchronizer may feed nothing but the second.
  assign s_axi_awready = awready_q & ready_gate_q;
  assign s_axi_wready  = wready_q & ready_gate_q;
  assign s_axi_arready = arready_q & ready_gate_q;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic response_accept;
  logic aw_have;
  logic w_have;
  logic ar_have;
  logic can_issue;
  logic issue_write_now;
  logic issue_read_now;
  logic busy_next;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  always_comb begin
    aw_take         = s_axi_awvalid & s_axi_awready;
    w_take          = s_axi_wvalid & s_axi_wready;
    ar_take         = s_axi_arvalid & s_axi_arready;
    response_accept = (bvalid_q & s_axi_bready) | (rvalid_q & s_axi_rready);

    aw_have = aw_held_q | aw_take;
    w_have  = w_held_q | w_take;
    ar_have = ar_held_q | ar_take;

    can_issue       = !busy_q | response_accept;
    issue_write_now = can_issue & aw_have & w_have;
    issue_read_now  = can_issue & !issue_write_now & ar_have;

    busy_next    = issue_write_now | issue_read_now | (busy_q & !response_accept);
    aw_held_next = aw_have & !issue_write_now;
    w_held_next  = w_have & !issue_write_now;
    ar_held_next = ar_have & !issue_read_now;
  end

  // ==========================================================================
  // Beats, issue and responses
  // ==========================================================================

  always_ff @(posedge aclk) begin
    if (!s_axi_aresetn) begin
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      ready_gate_q  <= 1'b0;
      aw_held_q     <= 1'b0;
      w_held_q      <= 1'b0;
      ar_held_q     <= 1'b0;
      busy_q        <= 1'b0;
      issue_valid_q <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
    end else begin
      awready_q     <= !busy_next & !aw_held_next;
      wready_q      <= !busy_next & !w_held_next;
      arready_q     <= !busy_next & !ar_held_next & !aw_held_next & !w_held_next;
      ready_gate_q  <= !core_busy;
      aw_held_q     <= aw_held_next;
      w_held_q      <= w_held_next;
      ar_held_q     <= ar_held_next;
      busy_q        <= busy_next;
      issue_valid_q <= issue_write_now | issue_read_now;

      if (issue_valid_q & issue_write_q) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end

      if (issue_valid_q & !issue_write_q) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Payload registers need no reset, as the valid flags qualify them.
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data_q   <= s_axi_wdata;
      w_strobe_q <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= s_axi_araddr;
    end
    if (issue_write_now | issue_read_now) begin
      issue_write_q <= issue_write_now;
    end
    if (issue_valid_q) begin
      resp_error_q <= response_error;
      rdata_q      <= response_data;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Beats stay in their holding registers while the transfer is executed,
  // because no beat is taken while the slave is busy.
  assign issue_valid  = issue_valid_q;
  assign issue_write  = issue_write_q;
  assign issue_addr   = issue_write_q ? aw_addr_q : ar_addr_q;
  assign issue_data   = w_data_q;
  assign issue_strobe = w_strobe_q;

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp  = {resp_error_q, 1'b0};
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp  = {resp_error_q, 1'b0};
  assign s_axi_rdata  = rdata_q;

endmodule
