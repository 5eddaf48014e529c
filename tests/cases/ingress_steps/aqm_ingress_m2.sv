// ---------------------------------------------------------------------------
// aqm_ingress_m2.sv : proof step, the change taken from the owning update
// ---------------------------------------------------------------------------

module aqm_ingress (
  input  logic              clk,
  input  logic              core_reset,

  // configuration
  input  logic [3:0][16:0]  pool_size,
  input  logic [16:0]       hdrm_pool_size,
  input  logic [16:0]       hdrm_group_limit,
  input  logic [3:0]        xoff_alpha,
  input  logic [1:0]        xoff_pool,
  input  logic [16:0]       xoff_hysteresis,

  // admitted packets, index 0 is lane A
  input  logic [1:0]        enq_valid,
  input  logic [1:0]        enq_hdrm,
  input  logic [1:0]        enq_lossless,
  input  logic [1:0][5:0]   enq_group,
  input  logic [1:0][1:0]   enq_pool,
  input  logic [1:0][5:0]   enq_cells,

  // dequeue updates
  input  logic [1:0]        deq_valid,
  input  logic [1:0]        deq_hdrm,
  input  logic [1:0]        deq_lossless,
  input  logic [1:0][5:0]   deq_group,
  input  logic [1:0][1:0]   deq_pool,
  input  logic [1:0][5:0]   deq_cells,

  // counters
  output logic [3:0][16:0]  pool_usage,
  output logic [16:0]       hdrm_pool_usage,
  output logic [63:0][16:0] ingress_shared,
  output logic [63:0][16:0] ingress_headroom,

  // lane view
  output logic [3:0][16:0]  free_pool,
  output logic [63:0]       xoff,
  output logic [63:0]       hdrm_ok,
  output logic              hpool_ok,

  // saturations at 0
  output logic              pool_underflow,
  output logic              hdrm_pool_underflow,
  output logic              shared_underflow,
  output logic              headroom_underflow
);

  // ==========================================================================
  // Counter arithmetic
  // ==========================================================================

  // Sum of two 10-bit words, written as a parallel-prefix carry network
  function automatic logic [9:0] prefix_add(input logic [9:0] left, input logic [9:0] right);
    logic [9:0] generate_bits;
    logic [9:0] propagate_bits;
    logic [9:0] half_sum;
    half_sum       = left ^ right;
    generate_bits  = left & right;
    propagate_bits = half_sum;
    for (int span = 1; span < 10; span = 2 * span) begin
      for (int i = 9; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    prefix_add = half_sum ^ {generate_bits[8:0], 1'b0};
  endfunction

  // The updates are summed with the low seven bits of the count only. That
  // sum, from -126 to 253, moves the upper ten bits by -1, 0 or +1. Both
  // neighbours of the upper bits are prepared from the count alone, as bit
  // logic, so that they are not folded into one adder behind the sum.
  // Result bit 17 flags a sum below 0.
  function automatic logic [17:0] saturated_count(input logic [9:0] high, input logic [9:0] low);
    logic [9:0] high_up;
    logic [9:0] high_down;
    logic       carry;
    logic       borrow;
    logic       high_zero;
    logic       high_full;
    logic       take_down;
    logic       take_up;
    logic       take_same;

    carry  = 1'b1;
    borrow = 1'b1;
    for (int i = 0; i < 10; i++) begin
      high_up[i]   = high[i] ^ carry;
      high_down[i] = high[i] ^ borrow;
      carry        = carry & high[i];
      borrow       = borrow & !high[i];
    end

    // Candidates with saturation come from the count alone, so the sum only
    // drives a one-hot choice among three.
    high_zero = high == 10'd0;
    high_full = high == 10'h3FF;
    take_down = low[9];
    take_up   = !low[9] & low[7];
    take_same = !low[9] & !low[7];

    saturated_count[17]   = take_down & high_zero;
    saturated_count[16:7] = ({10{take_down}} & (high_zero ? 10'd0 : high_down))
                          | ({10{take_up}} & (high_full ? 10'h3FF : high_up))
                          | ({10{take_same}} & high);
    saturated_count[6:0]  = ({7{!(take_down & high_zero)}} & low[6:0]) | {7{take_up & high_full}};
  endfunction

  // Pool counters, with all four updates
  function automatic logic [17:0] counter_sum(
    input logic [16:0] count,
    input logic [5:0]  up_a,
    input logic [5:0]  up_b,
    input logic [5:0]  down_a,
    input logic [5:0]  down_b
  );
    logic [9:0] count_low;
    logic [9:0] up_a_wide;
    logic [9:0] up_b_wide;
    logic [9:0] down_a_inverted;
    logic [9:0] down_b_inverted;
    logic [9:0] first_sum;
    logic [9:0] first_carry;
    logic [9:0] second_sum;
    logic [9:0] second_carry;
    logic [9:0] save_sum;
    logic [9:0] save_carry;

    // Carry-save of count + up_a + up_b + ~down_a + ~down_b + 2, the two
    // ones in the free low bits of the first two carry words
    count_low       = {3'd0, count[6:0]};
    up_a_wide       = {4'd0, up_a};
    up_b_wide       = {4'd0, up_b};
    down_a_inverted = ~{4'd0, down_a};
    down_b_inverted = ~{4'd0, down_b};
    first_sum       = count_low ^ up_a_wide ^ up_b_wide;
    first_carry     = {(count_low[8:0] & up_a_wide[8:0]) | (count_low[8:0] & up_b_wide[8:0])
                       | (up_a_wide[8:0] & up_b_wide[8:0]), 1'b1};
    second_sum      = down_a_inverted ^ down_b_inverted ^ first_sum;
    second_carry    = {(down_a_inverted[8:0] & down_b_inverted[8:0]) | (down_a_inverted[8:0] & first_sum[8:0])
                       | (down_b_inverted[8:0] & first_sum[8:0]), 1'b1};
    save_sum        = first_carry ^ second_sum ^ second_carry;
    save_carry      = {(first_carry[8:0] & second_sum[8:0]) | (first_carry[8:0] & second_carry[8:0])
                       | (second_sum[8:0] & second_carry[8:0]), 1'b0};
    counter_sum     = saturated_count(count[16:7], prefix_add(save_sum, save_carry));
  endfunction

  // Group counters, with one signed net change from -126 to +126
  function automatic logic [17:0] engine_sum(input logic [16:0] count, input logic [7:0] change);
    engine_sum = saturated_count(count[16:7], prefix_add({3'd0, count[6:0]}, {{2{change[7]}}, change}));
  endfunction

  // ==========================================================================
  // Counter hits
  // ==========================================================================

  // Kinds: 0 ingress shared, 1 ingress headroom and headroom pool, 2 pool.
  // The kind is folded into the hit, so cells reach the adders unmasked.
  logic [2:0][1:0] enq_kind;
  logic [2:0][1:0] deq_kind;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      enq_kind[0][lane] = enq_valid[lane] & enq_lossless[lane] & !enq_hdrm[lane];
      enq_kind[1][lane] = enq_valid[lane] & enq_hdrm[lane];
      enq_kind[2][lane] = enq_valid[lane] & !enq_hdrm[lane];
      deq_kind[0][lane] = deq_valid[lane] & deq_lossless[lane] & !deq_hdrm[lane];
      deq_kind[1][lane] = deq_valid[lane] & deq_hdrm[lane];
      deq_kind[2][lane] = deq_valid[lane] & !deq_hdrm[lane];
    end
  end

  function automatic logic [5:0] cells_if(input logic hit, input logic [5:0] cells);
    cells_if = {6{hit}} & cells;
  endfunction

  // ==========================================================================
  // Update slots
  // ==========================================================================

  // Slots 0 and 1 enqueue on lanes A and B, slots 2 and 3 dequeue
  logic [3:0][5:0]  slot_group;
  logic [3:0][5:0]  slot_cells;
  logic [1:0][3:0]  slot_hit;
  logic [3:0][63:0] slot_select;

  assign slot_group  = {deq_group, enq_group};
  assign slot_cells  = {deq_cells, enq_cells};
  assign slot_hit[0] = {deq_kind[0], enq_kind[0]};
  assign slot_hit[1] = {deq_kind[1], enq_kind[1]};

  // Group decode, shared by both kinds
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int g = 0; g < 64; g++) begin
        slot_select[slot][g] = slot_group[slot] == 6'(g);
      end
    end
  end

  // Pairwise group match
  logic [3:0][3:0] same_group;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      same_group[slot][slot] = 1'b1;
      for (int other = 0; other < slot; other++) begin
        same_group[slot][other] = slot_group[slot] == slot_group[other];
        same_group[other][slot] = same_group[slot][other];
      end
    end
  end

  // The first hit slot of each group owns that group's engine and carries
  // the net change of every hit slot with the same group.
  logic [1:0][3:0]      slot_owner;
  logic [1:0][3:0][7:0] slot_change;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_owner[kind][slot]  = slot_hit[kind][slot];
        slot_change[kind][slot] = 8'd0;
        for (int other = 0; other < slot; other++) begin
          if (slot_hit[kind][other] && same_group[slot][other]) begin
            slot_owner[kind][slot] = 1'b0;
          end
        end
        for (int other = 0; other < 4; other++) begin
          if (slot_hit[kind][other] && same_group[slot][other]) begin
            slot_change[kind][slot] = (other < 2) ? slot_change[kind][slot] + 8'(slot_cells[other])
                                                  : slot_change[kind][slot] - 8'(slot_cells[other]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Update engines
  // ==========================================================================

  // Kind 0 is ingress shared, kind 1 ingress headroom
  logic [1:0][63:0][16:0] group_count;

  assign group_count = {ingress_headroom, ingress_shared};

  logic [1:0][63:0][16:0] group_next;
  logic [1:0]             group_low;
  logic [3:0][17:0]       pool_next;
  logic [17:0]            hdrm_pool_next;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      group_low[kind] = 1'b0;
      for (int g = 0; g < 64; g++) begin
        logic [7:0] net;
        logic [17:0] sum;
        net = 8'd0;
        for (int slot = 0; slot < 4; slot++) begin
          net |= {8{slot_owner[kind][slot] & slot_select[slot][g]}} & slot_change[kind][slot];
        end
        sum = engine_sum(group_count[kind][g], net);
        group_next[kind][g] = sum[16:0];
        group_low[kind] |= sum[17];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pool_next[k] = counter_sum(
        pool_usage[k],
        cells_if(enq_kind[2][0] & (enq_pool[0] == 2'(k)), enq_cells[0]),
        cells_if(enq_kind[2][1] & (enq_pool[1] == 2'(k)), enq_cells[1]),
        cells_if(deq_kind[2][0] & (deq_pool[0] == 2'(k)), deq_cells[0]),
        cells_if(deq_kind[2][1] & (deq_pool[1] == 2'(k)), deq_cells[1]));
    end
    hdrm_pool_next = counter_sum(
      hdrm_pool_usage,
      cells_if(enq_kind[1][0], enq_cells[0]),
      cells_if(enq_kind[1][1], enq_cells[1]),
      cells_if(deq_kind[1][0], deq_cells[0]),
      cells_if(deq_kind[1][1], deq_cells[1]));
  end

  // ==========================================================================
  // Counters and saturation events
  // ==========================================================================

  logic [3:0] pool_low;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pool_low[k] = pool_next[k][17];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ingress_shared      <= '0;
      ingress_headroom    <= '0;
      pool_usage          <= '0;
      hdrm_pool_usage     <= '0;
      shared_underflow    <= 1'b0;
      headroom_underflow  <= 1'b0;
      pool_underflow      <= 1'b0;
      hdrm_pool_underflow <= 1'b0;
    end else begin
      ingress_shared      <= group_next[0];
      ingress_headroom    <= group_next[1];
      for (int k = 0; k < 4; k++) begin
        pool_usage[k] <= pool_next[k][16:0];
      end
      hdrm_pool_usage     <= hdrm_pool_next[16:0];
      shared_underflow    <= group_low[0];
      headroom_underflow  <= group_low[1];
      pool_underflow      <= |pool_low;
      hdrm_pool_underflow <= hdrm_pool_next[17];
    end
  end

  // ==========================================================================
  // Free pools and XOFF threshold
  // ==========================================================================

  logic [3:0][16:0] free_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free_next[k] = (pool_size[k] > pool_usage[k]) ? pool_size[k] - pool_usage[k] : 17'd0;
    end
  end

  // The threshold is registered from the free-pool register, so the 64
  // compares start from a register.
  logic [16:0] xoff_threshold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      xoff_threshold <= '0;
    end else begin
      xoff_threshold <= free_pool[xoff_pool] >> xoff_alpha;
    end
  end

  // ==========================================================================
  // XOFF, headroom state and free pools
  // ==========================================================================

  // Shared + hysteresis is summed for every group from registers alone, so
  // only the compares follow the threshold.
  logic [63:0][17:0] shared_hysteresis;
  logic [63:0]       xoff_set;
  logic [63:0]       xoff_clear;

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      shared_hysteresis[g] = {1'b0, ingress_shared[g]} + {1'b0, xoff_hysteresis};
      xoff_set[g]          = ingress_shared[g] >= xoff_threshold;
      xoff_clear[g]        = (shared_hysteresis[g] < {1'b0, xoff_threshold}) & (ingress_headroom[g] == 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_pool <= '0;
      xoff      <= '0;
      hdrm_ok   <= '0;
      hpool_ok  <= 1'b0;
    end else begin
      free_pool <= free_next;
      xoff      <= xoff_set | (xoff & ~xoff_clear);
      for (int g = 0; g < 64; g++) begin
        hdrm_ok[g] <= ingress_headroom[g] < hdrm_group_limit;
      end
      hpool_ok <= hdrm_pool_usage < hdrm_pool_size;
    end
  end

endmodule
