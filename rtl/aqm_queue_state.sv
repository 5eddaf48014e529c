// ---------------------------------------------------------------------------
// aqm_queue_state.sv : queue state forwarding, loop stage and decision
// ---------------------------------------------------------------------------

module aqm_queue_state
  import aqm_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  // request after edge t+2
  input  logic        request_valid,
  input  logic [7:0]  request_queue,
  input  logic [5:0]  request_cells,
  input  logic        request_lossless,
  input  logic [5:0]  request_group,
  input  logic [1:0]  request_pool,
  input  logic [3:0]  request_weight,
  input  logic        request_xoff,
  input  logic        request_headroom_ok,

  // state read at edge t+1, dequeue count with forwarding
  input  logic [16:0] stored_count,
  input  logic [31:0] stored_average,
  input  logic [16:0] dequeue_count,

  // thresholds
  input  logic [17:0] mark_threshold,
  input  logic        mark_random,
  input  logic [16:0] mark_max,
  input  logic        mark_at_zero,
  input  logic [17:0] drop_threshold,
  input  logic        drop_random,
  input  logic [16:0] drop_max,
  input  logic        drop_at_zero,
  input  logic [16:0] queue_free,
  input  logic        queue_fail_at_zero,
  input  logic        port_fail,
  input  logic        pool_fail,
  input  logic        illegal,

  // configuration, read by the loop stage
  input  logic        avg_restart,

  // loop register, after edge t+4
  output logic        loop_valid,
  output logic [7:0]  loop_queue,
  output logic [16:0] loop_count,
  output logic [31:0] loop_average,
  output logic        loop_admit,
  output logic        loop_mark,
  output logic        loop_hdrm,
  output logic [1:0]  loop_pool,
  output logic [2:0]  loop_reason,
  output logic        loop_underflow,
  output logic [5:0]  loop_cells,
  output logic        loop_lossless,
  output logic [5:0]  loop_group
);

  // ==========================================================================
  // Forwarding of earlier requests (edge t+3)
  // ==========================================================================

  // After edge t+2 the loop register holds request t-2 and the history
  // requests t-3 and t-4, none of which the memory read at t+1 includes.
  logic        history1_valid;
  logic [7:0]  history1_queue;
  logic [16:0] history1_count;
  logic [31:0] history1_average;
  logic        history2_valid;
  logic [7:0]  history2_queue;
  logic [16:0] history2_count;
  logic [31:0] history2_average;
  logic [16:0] forward_count;
  logic [31:0] forward_average;

  always_comb begin
    if (loop_valid && loop_queue == request_queue) begin
      forward_count   = loop_count;
      forward_average = loop_average;
    end else if (history1_valid && history1_queue == request_queue) begin
      forward_count   = history1_count;
      forward_average = history1_average;
    end else if (history2_valid && history2_queue == request_queue) begin
      forward_count   = history2_count;
      forward_average = history2_average;
    end else begin
      forward_count   = stored_count;
      forward_average = stored_average;
    end
  end

  // ==========================================================================
  // Check stage (edge t+3)
  // ==========================================================================

  logic               check_valid;
  logic [7:0]         check_queue;
  logic [5:0]         check_cells;
  logic [5:0]         check_group;
  logic [1:0]         check_pool;
  logic               check_lossless;
  logic               check_select_previous;
  logic [16:0]        check_count;
  logic [31:0]        check_average;
  logic [16:0]        check_dequeue;
  logic [16:0]        check_dequeue_cells;
  logic signed [18:0] check_queue_sum;
  logic               check_queue_fail_at_zero;
  logic [3:0]         check_weight;
  logic [14:0]        check_low_mask;
  logic [17:0]        check_mark_threshold;
  logic               check_mark_random;
  logic [16:0]        check_mark_max;
  logic               check_mark_at_zero;
  logic [17:0]        check_drop_threshold;
  logic               check_drop_random;
  logic [16:0]        check_drop_max;
  logic               check_drop_at_zero;
  logic               check_lossless_admit;
  logic               check_hdrm;
  logic               check_lossy;
  logic               check_static_pass;
  logic [2:0]         check_static_reason;
  logic               check_pool_fail;
  logic [2:0]         static_reason;
  logic               headroom_stop;

  assign headroom_stop = request_xoff & !request_headroom_ok;

  always_comb begin
    if (illegal) begin
      static_reason = REASON_ILLEGAL;
    end else if (request_lossless) begin
      static_reason = headroom_stop ? REASON_HEADROOM : REASON_NONE;
    end else if (pool_fail) begin
      static_reason = REASON_POOL;
    end else if (port_fail) begin
      static_reason = REASON_PORT;
    end else begin
      static_reason = REASON_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid          <= 1'b0;
      check_lossless_admit <= 1'b0;
      check_hdrm           <= 1'b0;
      check_lossy          <= 1'b0;
    end else begin
      check_valid          <= request_valid;
      check_lossless_admit <= request_valid & !illegal & request_lossless & !headroom_stop;
      check_hdrm           <= request_valid & !illegal & request_lossless & request_xoff & request_headroom_ok;
      check_lossy          <= request_valid & !illegal & !request_lossless;
    end
    check_queue              <= request_queue;
    check_cells              <= request_cells;
    check_group              <= request_group;
    check_pool               <= request_pool;
    check_lossless           <= request_lossless;
    check_select_previous    <= check_valid & (check_queue == request_queue);
    check_count              <= forward_count;
    check_average            <= forward_average;
    check_dequeue            <= dequeue_count;
    check_dequeue_cells      <= dequeue_count + {11'd0, request_cells};
    check_queue_sum          <= $signed({2'b00, dequeue_count}) + $signed({2'b00, queue_free})
                                - $signed({13'd0, request_cells});
    check_queue_fail_at_zero <= queue_fail_at_zero;
    check_weight             <= request_weight;
    check_low_mask           <= ~(15'h7FFF << request_weight);
    check_mark_threshold     <= mark_threshold;
    check_mark_random        <= mark_random;
    check_mark_max           <= mark_max;
    check_mark_at_zero       <= mark_at_zero;
    check_drop_threshold     <= drop_threshold;
    check_drop_random        <= drop_random;
    check_drop_max           <= drop_max;
    check_drop_at_zero       <= drop_at_zero;
    check_static_pass        <= !port_fail & !pool_fail;
    check_static_reason      <= static_reason;
    check_pool_fail          <= pool_fail;
  end

  // ==========================================================================
  // Loop stage (edge t+4)
  // ==========================================================================

  logic [16:0] count;
  logic [31:0] average;

  assign count   = check_select_previous ? loop_count : check_count;
  assign average = check_select_previous ? loop_average : check_average;

  // Occupancy tests
  // Every test on raw = (C - D) mod 2^17 is a compare of C with D or with a
  // sum made in the check stage, so no subtraction sits ahead of the decision.
  logic borrow;
  logic empty;
  logic low_greater;
  logic underflow;
  logic restart;
  logic queue_over_no_borrow;
  logic queue_over_borrow;
  logic queue_fail;

  assign borrow      = count < check_dequeue;
  assign empty       = count == check_dequeue;
  assign low_greater = count[15:0] > check_dequeue[15:0];

  assign underflow = borrow ? (!check_dequeue[16] | count[16] | low_greater)
                            : (count[16] & !check_dequeue[16] & low_greater);

  // AVG_RESTART is taken from the register file without a copy, so a write
  // reaches every request whose loop stage follows its execution edge.
  // An empty queue left unrestarted takes the queue test from the compare
  // with the check-stage sum, which gives the result of the test at zero.
  assign restart = underflow | (empty & avg_restart);

  assign queue_over_no_borrow = $signed({2'b00, count}) > check_queue_sum;
  assign queue_over_borrow    = $signed({2'b01, count}) > check_queue_sum;

  assign queue_fail = restart ? check_queue_fail_at_zero
                              : (borrow ? queue_over_borrow : queue_over_no_borrow);

  // WRED events
  logic [16:0] average_integer;
  logic        mark_event;
  logic        drop_event;

  assign average_integer = average[AVERAGE_WIDTH-1:AVERAGE_FRACTION];

  assign mark_event = restart ? check_mark_at_zero
                              : ((average_integer >= check_mark_max)
                                 | (check_mark_random & ({1'b0, average_integer} > check_mark_threshold)));
  assign drop_event = restart ? check_drop_at_zero
                              : ((average_integer >= check_drop_max)
                                 | (check_drop_random & ({1'b0, average_integer} > check_drop_threshold)));

  // Decision
  logic       admit;
  logic       mark;
  logic [2:0] reason;

  assign admit = check_lossless_admit
               | (check_lossy & check_static_pass & !drop_event & !queue_fail);

  assign mark = (admit & mark_event) | (check_lossless_admit & drop_event);

  always_comb begin
    if (check_lossy && drop_event) begin
      reason = REASON_WRED;
    end else if (check_lossy && queue_fail && !check_pool_fail) begin
      reason = REASON_QUEUE;
    end else begin
      reason = check_static_reason;
    end
  end

  // New count
  logic [16:0] count_cells;
  logic [16:0] count_next;

  assign count_cells = count + {11'd0, check_cells};

  always_comb begin
    if (underflow) begin
      count_next = admit ? check_dequeue_cells : check_dequeue;
    end else begin
      count_next = admit ? count_cells : count;
    end
  end

  // New average
  // With x = occ * 2^15 and W <= 15, (x - A) >>> W equals
  // occ * 2^(15-W) - ceil(A / 2^W), so the sum needs no subtraction of
  // the occupancy first and holds for an underflow too (forced to 0 there).
  logic [16:0] raw;
  logic [31:0] average_shifted;
  logic [31:0] occupancy_shifted;
  logic        average_low_zero;
  logic [31:0] average_sum;
  logic [31:0] average_next;

  assign raw               = count - check_dequeue;
  assign average_shifted   = average >> check_weight;
  assign occupancy_shifted = {15'd0, raw} << ~check_weight;
  assign average_low_zero  = (average[14:0] & check_low_mask) == '0;
  assign average_sum       = average + ~average_shifted + occupancy_shifted + {31'd0, average_low_zero};
  assign average_next      = restart ? '0 : average_sum;

  // ==========================================================================
  // Loop register and history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loop_valid     <= 1'b0;
      loop_admit     <= 1'b0;
      loop_underflow <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      loop_valid     <= check_valid;
      loop_admit     <= admit;
      loop_underflow <= check_valid & underflow;
      history1_valid <= loop_valid;
      history2_valid <= history1_valid;
    end
    loop_queue       <= check_queue;
    loop_count       <= count_next;
    loop_average     <= average_next;
    loop_mark        <= mark;
    loop_hdrm        <= check_hdrm;
    loop_pool        <= check_pool;
    loop_reason      <= reason;
    loop_cells       <= check_cells;
    loop_lossless    <= check_lossless;
    loop_group       <= check_group;
    history1_queue   <= loop_queue;
    history1_count   <= loop_count;
    history1_average <= loop_average;
    history2_queue   <= history1_queue;
    history2_count   <= history1_count;
    history2_average <= history1_average;
  end

endmodule
