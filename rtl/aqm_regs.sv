// ---------------------------------------------------------------------------
// aqm_regs.sv : register file, errors and read-back on clk
// ---------------------------------------------------------------------------

module aqm_regs #(
  parameter int NUM_PROFILES = 16
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              core_busy,
  input  logic              s_axi_aclken,
  input  logic [1:0]        lane_ready,

  // transfer issued by the AXI slave
  input  logic              issue_valid,
  input  logic              issue_write,
  input  logic [15:0]       issue_addr,
  input  logic [31:0]       issue_data,
  input  logic [3:0]        issue_strobe,
  output logic              response_error,
  output logic [31:0]       response_data,

  // configuration
  output logic [3:0][16:0]  pool_size,
  output logic [16:0]       hdrm_pool_size,
  output logic [16:0]       hdrm_group_limit,
  output logic [3:0]        xoff_alpha,
  output logic [1:0]        xoff_pool,
  output logic [16:0]       xoff_hysteresis,
  output logic [3:0]        port_alpha,
  output logic              avg_restart,

  // counters and state for read-back
  input  logic [3:0][16:0]  pool_usage,
  input  logic [16:0]       hdrm_pool_usage,
  input  logic [63:0][16:0] ingress_shared,
  input  logic [63:0][16:0] ingress_headroom,
  input  logic [15:0][16:0] port_count_a,
  input  logic [15:0][16:0] port_count_b,
  input  logic [63:0]       xoff,

  // error events, one cycle each
  input  logic              pool_underflow,
  input  logic              hdrm_pool_underflow,
  input  logic              shared_underflow,
  input  logic              headroom_underflow,
  input  logic [1:0]        port_underflow,
  input  logic [1:0]        queue_underflow,

  // profile table
  output logic              profile_write,
  output logic [3:0]        profile_index,
  output logic [1:0]        profile_color,
  output logic [2:0]        profile_word,
  output logic [31:0]       profile_data,
  output logic [3:0]        profile_strobe,
  input  logic [31:0]       profile_read_data,

  // queue profile indexes of the lanes
  output logic [1:0]        qprof_we,
  output logic [7:0]        qprof_addr,
  output logic [3:0]        qprof_wdata,
  output logic [7:0]        qprof_raddr,
  input  logic [1:0][3:0]   qprof_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C41514D;

  // Byte strobes keep the old value of every byte left out.
  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_word,
    input logic [31:0] new_word,
    input logic [3:0]  strobe
  );
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
  endfunction

  // ==========================================================================
  // Execution edge
  // ==========================================================================

  // aclken_q is high in the clk cycle after an aclk edge, so a transfer
  // issued at that aclk edge executes at the end of this cycle only.
  logic aclken_q;
  logic execute;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      aclken_q <= 1'b0;
    end else begin
      aclken_q <= s_axi_aclken;
    end
  end

  assign execute = issue_valid & aclken_q;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [13:0] word_addr;

  assign word_addr = issue_addr[15:2];

  logic hit_id;
  logic hit_params;
  logic hit_status;
  logic hit_errors;
  logic hit_pool_size;
  logic hit_hdrm_pool_size;
  logic hit_group_limit;
  logic hit_xoff_config;
  logic hit_hysteresis;
  logic hit_port_alpha;
  logic hit_control;
  logic hit_pool_usage;
  logic hit_hdrm_pool_usage;
  logic hit_ingress;
  logic hit_port_count;
  logic hit_xoff;
  logic hit_queue_profile;
  logic hit_profile;
  logic hit_config;
  logic hit_read_only;
  logic mapped;
  logic bad_queue_profile;
  logic error;
  logic write_ok;

  always_comb begin
    hit_id              = word_addr == 14'h000;
    hit_params          = word_addr == 14'h001;
    hit_status          = word_addr == 14'h002;
    hit_errors          = word_addr == 14'h003;
    hit_pool_size       = word_addr[13:2] == 12'h001;
    hit_hdrm_pool_size  = word_addr == 14'h008;
    hit_group_limit     = word_addr == 14'h009;
    hit_xoff_config     = word_addr == 14'h00A;
    hit_hysteresis      = word_addr == 14'h00B;
    hit_port_alpha      = word_addr == 14'h00C;
    hit_control         = word_addr == 14'h00D;
    hit_pool_usage      = word_addr[13:2] == 12'h010;
    hit_hdrm_pool_usage = word_addr == 14'h044;
    hit_ingress         = word_addr[13:7] == 7'h01;
    hit_port_count      = word_addr[13:5] == 9'h008;
    hit_xoff            = word_addr[13:1] == 13'h00A0;
    hit_queue_profile   = word_addr[13:9] == 5'h02;
    hit_profile         = (word_addr[13:9] == 5'h04) & ({1'b0, word_addr[8:5]} < 5'(NUM_PROFILES))
                          & ((word_addr[4:3] == 2'd3) ? (word_addr[2:0] == 3'd0) : (word_addr[2:0] < 3'd6));

    hit_config    = hit_pool_size | hit_hdrm_pool_size | hit_group_limit | hit_xoff_config
                    | hit_hysteresis | hit_port_alpha | hit_control;
    hit_read_only = hit_id | hit_params | hit_status | hit_pool_usage | hit_hdrm_pool_usage
                    | hit_ingress | hit_port_count | hit_xoff;
    mapped        = hit_config | hit_read_only | hit_errors | hit_queue_profile | hit_profile;

    // A write with byte 0 off keeps the old index, which is always legal.
    bad_queue_profile = hit_queue_profile & issue_strobe[0] & ({1'b0, issue_data[3:0]} >= 5'(NUM_PROFILES));

    error    = core_busy | !mapped | (issue_write & (hit_read_only | bad_queue_profile));
    write_ok = execute & issue_write & !error;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [31:0] write_word;

  always_comb begin
    write_word = 32'd0;
    if (hit_pool_size) begin
      write_word = {15'd0, pool_size[word_addr[1:0]]};
    end else if (hit_hdrm_pool_size) begin
      write_word = {15'd0, hdrm_pool_size};
    end else if (hit_group_limit) begin
      write_word = {15'd0, hdrm_group_limit};
    end else if (hit_xoff_config) begin
      write_word = {26'd0, xoff_pool, xoff_alpha};
    end else if (hit_hysteresis) begin
      write_word = {15'd0, xoff_hysteresis};
    end else if (hit_port_alpha) begin
      write_word = {28'd0, port_alpha};
    end else if (hit_control) begin
      write_word = {31'd0, avg_restart};
    end
    write_word = merge_bytes(write_word, issue_data, issue_strobe);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pool_size        <= '0;
      hdrm_pool_size   <= '0;
      hdrm_group_limit <= '0;
      xoff_alpha       <= '0;
      xoff_pool        <= '0;
      xoff_hysteresis  <= '0;
      port_alpha       <= '0;
      avg_restart      <= 1'b1;
    end else if (write_ok) begin
      if (hit_pool_size) begin
        pool_size[word_addr[1:0]] <= write_word[16:0];
      end
      if (hit_hdrm_pool_size) begin
        hdrm_pool_size <= write_word[16:0];
      end
      if (hit_group_limit) begin
        hdrm_group_limit <= write_word[16:0];
      end
      if (hit_xoff_config) begin
        xoff_alpha <= write_word[3:0];
        xoff_pool  <= write_word[5:4];
      end
      if (hit_hysteresis) begin
        xoff_hysteresis <= write_word[16:0];
      end
      if (hit_port_alpha) begin
        port_alpha <= write_word[3:0];
      end
      if (hit_control) begin
        avg_restart <= write_word[0];
      end
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  logic [7:0] errors_q;
  logic [7:0] error_events;
  logic [7:0] error_clear;

  assign error_events = {queue_underflow, port_underflow, headroom_underflow, shared_underflow,
                         hdrm_pool_underflow, pool_underflow};
  assign error_clear  = (write_ok & hit_errors & issue_strobe[0]) ? issue_data[7:0] : 8'd0;

  // A set in the same edge as a clear wins.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      errors_q <= '0;
    end else begin
      errors_q <= (errors_q & ~error_clear) | error_events;
    end
  end

  // ==========================================================================
  // Profile table and queue profile indexes
  // ==========================================================================

  assign profile_write  = write_ok & hit_profile;
  assign profile_index  = word_addr[8:5];
  assign profile_color  = word_addr[4:3];
  assign profile_word   = word_addr[2:0];
  assign profile_data   = issue_data;
  assign profile_strobe = issue_strobe;

  assign qprof_we[0]  = write_ok & hit_queue_profile & !word_addr[8] & issue_strobe[0];
  assign qprof_we[1]  = write_ok & hit_queue_profile & word_addr[8] & issue_strobe[0];
  assign qprof_addr   = word_addr[7:0];
  assign qprof_wdata  = issue_data[3:0];
  assign qprof_raddr  = word_addr[7:0];

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // One-hot regions are or-ed, so the selects never form a priority chain.
  logic [16:0] ingress_value;
  logic [16:0] port_count_value;
  logic [31:0] config_value;
  logic [31:0] read_value;

  always_comb begin
    // The counter reads are one-hot selects on a shared decode, because an
    // indexed read of the arrays was built as a select tree twice the size.
    ingress_value = '0;
    for (int g = 0; g < 64; g++) begin
      ingress_value = ingress_value | ({17{word_addr[6:0] == 7'(g)}} & ingress_shared[g])
                                    | ({17{word_addr[6:0] == 7'(64 + g)}} & ingress_headroom[g]);
    end

    port_count_value = '0;
    for (int port = 0; port < 16; port++) begin
      port_count_value = port_count_value | ({17{word_addr[4:0] == 5'(port)}} & port_count_a[port])
                                          | ({17{word_addr[4:0] == 5'(16 + port)}} & port_count_b[port]);
    end

    config_value = ({32{hit_pool_size}} & {15'd0, pool_size[word_addr[1:0]]})
                 | ({32{hit_hdrm_pool_size}} & {15'd0, hdrm_pool_size})
                 | ({32{hit_group_limit}} & {15'd0, hdrm_group_limit})
                 | ({32{hit_xoff_config}} & {26'd0, xoff_pool, xoff_alpha})
                 | ({32{hit_hysteresis}} & {15'd0, xoff_hysteresis})
                 | ({32{hit_port_alpha}} & {28'd0, port_alpha})
                 | ({32{hit_control}} & {31'd0, avg_restart});

    read_value = config_value
               | ({32{hit_id}} & ID_VALUE)
               | ({32{hit_params}} & 32'(NUM_PROFILES))
               | ({32{hit_status}} & {30'd0, lane_ready})
               | ({32{hit_errors}} & {24'd0, errors_q})
               | ({32{hit_pool_usage}} & {15'd0, pool_usage[word_addr[1:0]]})
               | ({32{hit_hdrm_pool_usage}} & {15'd0, hdrm_pool_usage})
               | ({32{hit_ingress}} & {15'd0, ingress_value})
               | ({32{hit_port_count}} & {15'd0, port_count_value})
               | ({32{hit_xoff}} & (word_addr[0] ? xoff[63:32] : xoff[31:0]))
               | ({32{hit_queue_profile}} & {28'd0, qprof_rdata[word_addr[8]]})
               | ({32{hit_profile}} & profile_read_data);
  end

  // The reset value is what an execution in reset returns.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_error <= 1'b1;
      response_data  <= '0;
    end else if (execute) begin
      response_error <= error;
      response_data  <= error ? 32'd0 : read_value;
    end
  end

endmodule
