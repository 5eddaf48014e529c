// ---------------------------------------------------------------------------
// aqm_port_count.sv : egress-port cell counters of a lane
// ---------------------------------------------------------------------------

module aqm_port_count
  import aqm_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,

  // admitted request, from the loop register
  input  logic              add_valid,
  input  logic [3:0]        add_port,
  input  logic [5:0]        add_cells,

  // dequeue update, from the input register
  input  logic              release_valid,
  input  logic [3:0]        release_port,
  input  logic [5:0]        release_cells,

  output logic [15:0][16:0] count,
  output logic              underflow
);

  // The change of one edge lies between -63 and +36, so only the low seven
  // bits are added and the high bits step by one at most. Result bit 17
  // flags a sum below 0.
  function automatic logic [17:0] count_step(input logic [16:0] value, input logic signed [7:0] change);
    logic signed [8:0] low_sum;
    logic [9:0]        high;
    logic              carry;
    logic              borrow;

    low_sum = $signed({2'b00, value[6:0]}) + $signed({change[7], change});
    carry   = !low_sum[8] & low_sum[7];
    borrow  = low_sum[8];
    high    = value[16:7];

    if (borrow && high == '0) begin
      count_step = {1'b1, 17'd0};
    end else if (carry && high == '1) begin
      count_step = {1'b0, COUNT_MAX};
    end else if (carry) begin
      count_step = {1'b0, high + 10'd1, low_sum[6:0]};
    end else if (borrow) begin
      count_step = {1'b0, high - 10'd1, low_sum[6:0]};
    end else begin
      count_step = {1'b0, high, low_sum[6:0]};
    end
  endfunction

  // ==========================================================================
  // Update engines
  // ==========================================================================

  // At most two counters change in an edge, so two engines read, step and
  // write back. The add engine owns its port and takes the release too when
  // both name the same port; the release engine then stays idle.
  logic               same_port;
  logic signed [7:0]  add_change;
  logic signed [7:0]  release_change;
  logic [15:0]        add_hit;
  logic [15:0]        release_hit;
  logic [16:0]        add_value;
  logic [16:0]        release_value;
  logic [17:0]        add_next;
  logic [17:0]        release_next;

  always_comb begin
    same_port      = add_valid & release_valid & (add_port == release_port);
    add_change     = $signed({2'b00, add_cells}) - $signed({2'b00, same_port ? release_cells : 6'd0});
    release_change = -$signed({2'b00, release_cells});

    add_value     = '0;
    release_value = '0;
    for (int port = 0; port < 16; port++) begin
      add_hit[port]     = add_valid & (add_port == 4'(port));
      release_hit[port] = release_valid & !same_port & (release_port == 4'(port));
      add_value         = add_value | ({17{add_port == 4'(port)}} & count[port]);
      release_value     = release_value | ({17{release_port == 4'(port)}} & count[port]);
    end

    add_next     = count_step(add_value, add_change);
    release_next = count_step(release_value, release_change);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count     <= '0;
      underflow <= 1'b0;
    end else begin
      for (int port = 0; port < 16; port++) begin
        if (add_hit[port]) begin
          count[port] <= add_next[16:0];
        end else if (release_hit[port]) begin
          count[port] <= release_next[16:0];
        end
      end
      underflow <= (add_valid & add_next[17]) | (release_valid & !same_port & release_next[17]);
    end
  end

endmodule
