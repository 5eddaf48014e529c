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

  logic [15:0] saturated_low;

  // The sum of one edge lies between -63 and +36, so only the low seven
  // bits are added and the high bits step by one at most. The three high
  // candidates come straight from the counter, off the carry path.
  for (genvar port = 0; port < 16; port++) begin : gen_port
    logic [5:0]        add_amount;
    logic [5:0]        release_amount;
    logic signed [7:0] change;
    logic signed [8:0] low_sum;
    logic [9:0]        high;
    logic [9:0]        high_up;
    logic [9:0]        high_down;
    logic              carry;
    logic              borrow;

    assign add_amount     = (add_valid && add_port == 4'(port)) ? add_cells : '0;
    assign release_amount = (release_valid && release_port == 4'(port)) ? release_cells : '0;

    assign change  = $signed({2'b00, add_amount}) - $signed({2'b00, release_amount});
    assign low_sum = $signed({2'b00, count[port][6:0]}) + $signed({change[7], change});
    assign carry   = !low_sum[8] & low_sum[7];
    assign borrow  = low_sum[8];

    assign high      = count[port][16:7];
    assign high_up   = high + 10'd1;
    assign high_down = high - 10'd1;

    assign saturated_low[port] = borrow & (high == '0);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        count[port] <= '0;
      end else if (saturated_low[port]) begin
        count[port] <= '0;
      end else if (carry && high == '1) begin
        count[port] <= COUNT_MAX;
      end else if (carry) begin
        count[port] <= {high_up, low_sum[6:0]};
      end else if (borrow) begin
        count[port] <= {high_down, low_sum[6:0]};
      end else begin
        count[port] <= {high, low_sum[6:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      underflow <= 1'b0;
    end else begin
      underflow <= |saturated_low;
    end
  end

endmodule
