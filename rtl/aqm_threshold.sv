// ---------------------------------------------------------------------------
// aqm_threshold.sv : WRED and dynamic thresholds ahead of the loop
// ---------------------------------------------------------------------------

module aqm_threshold
  import aqm_pkg::*;
(
  // request and profile after edge t+2
  input  prof_entry_t       entry,
  input  logic [15:0]       random,
  input  logic [5:0]        cells,
  input  logic [3:0]        egress_port,
  input  logic [3:0][16:0]  free_pool,
  input  logic [15:0][16:0] port_count,
  input  logic [3:0]        port_alpha,

  // WRED, compared with the average in the loop
  output logic [17:0]       mark_threshold,
  output logic              mark_random,
  output logic [16:0]       mark_max,
  output logic              mark_at_zero,
  output logic [17:0]       drop_threshold,
  output logic              drop_random,
  output logic [16:0]       drop_max,
  output logic              drop_at_zero,

  // admission checks
  output logic [16:0]       queue_free,
  output logic              queue_fail_at_zero,
  output logic              port_fail,
  output logic              pool_fail,
  output logic              illegal
);

  logic [16:0] free;
  logic [16:0] port_free;
  logic [17:0] port_need;

  // ==========================================================================
  // WRED
  // ==========================================================================

  assign mark_threshold = {1'b0, entry.mark_min} + {2'b00, random >> entry.mark_shift};
  assign mark_random    = random < entry.mark_pmax;
  assign mark_max       = entry.mark_max;
  assign mark_at_zero   = entry.mark_max == '0;

  assign drop_threshold = {1'b0, entry.drop_min} + {2'b00, random >> entry.drop_shift};
  assign drop_random    = random < entry.drop_pmax;
  assign drop_max       = entry.drop_max;
  assign drop_at_zero   = entry.drop_max == '0;

  // ==========================================================================
  // Dynamic thresholds
  // ==========================================================================

  assign free               = free_pool[entry.pool];
  assign queue_free         = free >> entry.queue_alpha;
  assign queue_fail_at_zero = {11'd0, cells} > queue_free;

  assign port_free = free >> port_alpha;
  assign port_need = {1'b0, port_count[egress_port]} + {12'd0, cells};
  assign port_fail = port_need > {1'b0, port_free};

  assign pool_fail = {11'd0, cells} > free;

  // ==========================================================================
  // Length
  // ==========================================================================

  assign illegal = (cells == '0) | (cells > CELLS_MAX);

endmodule
