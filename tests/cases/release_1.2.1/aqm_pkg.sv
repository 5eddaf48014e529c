// ---------------------------------------------------------------------------
// aqm_pkg.sv : Louise-AQM types and constants
// ---------------------------------------------------------------------------

package aqm_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_QUEUES       = 256;
  localparam int NUM_EGRESS_PORTS = 16;
  localparam int NUM_GROUPS       = 64;
  localparam int NUM_POOLS        = 4;
  localparam int COUNT_WIDTH      = 17;
  localparam int AVERAGE_WIDTH    = 32;
  localparam int AVERAGE_FRACTION = 15;
  localparam int CELLS_WIDTH      = 6;
  localparam int LFSR_WIDTH       = 16;
  localparam int ENTRY_WIDTH      = 114;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam logic [16:0] COUNT_MAX = 17'h1FFFF;
  localparam logic [5:0]  CELLS_MAX = 6'd36;

  // ==========================================================================
  // Drop reasons
  // ==========================================================================

  localparam logic [2:0] REASON_NONE     = 3'd0;
  localparam logic [2:0] REASON_WRED     = 3'd1;
  localparam logic [2:0] REASON_QUEUE    = 3'd2;
  localparam logic [2:0] REASON_PORT     = 3'd3;
  localparam logic [2:0] REASON_POOL     = 3'd4;
  localparam logic [2:0] REASON_HEADROOM = 3'd5;
  localparam logic [2:0] REASON_ILLEGAL  = 3'd6;

  // ==========================================================================
  // LFSR seeds by lane
  // ==========================================================================

  localparam logic [15:0] LFSR_SEED_A = 16'hACE1;
  localparam logic [15:0] LFSR_SEED_B = 16'h5EED;

  // ==========================================================================
  // Profile color entry
  // ==========================================================================

  // The first field is the most significant: mark_min is entry[113:97] and
  // pool is entry[1:0].
  typedef struct packed {
    logic [16:0] mark_min;
    logic [16:0] mark_max;
    logic [16:0] drop_min;
    logic [16:0] drop_max;
    logic [15:0] mark_pmax;
    logic [15:0] drop_pmax;
    logic [3:0]  mark_shift;
    logic [3:0]  drop_shift;
    logic [3:0]  queue_alpha;
    logic [1:0]  pool;
  } prof_entry_t;

endpackage
