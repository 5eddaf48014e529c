// ---------------------------------------------------------------------------
// aqm_profiles.sv : WRED profile table in gated flops
// ---------------------------------------------------------------------------

module aqm_profiles #(
  parameter int NUM_PROFILES = 16
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_mode,
  input  logic              scan_en,

  // register write at the execution edge, color 3 selects the weight
  input  logic              write_valid,
  input  logic [3:0]        write_index,
  input  logic [1:0]        write_color,
  input  logic [2:0]        write_word,
  input  logic [31:0]       write_data,
  input  logic [3:0]        write_strobe,

  // register read-back
  input  logic [3:0]        read_index,
  input  logic [1:0]        read_color,
  input  logic [2:0]        read_word,
  output logic [31:0]       read_data,

  // lane read ports, index 0 is lane A
  input  logic [1:0][3:0]   prof_index,
  input  logic [1:0][1:0]   prof_color,
  output logic [1:0][113:0] prof_entry,
  output logic [1:0][3:0]   prof_weight
);

  // ==========================================================================
  // Entry layout
  // ==========================================================================

  localparam int MARK_MIN_LSB    = 97;
  localparam int MARK_MAX_LSB    = 80;
  localparam int DROP_MIN_LSB    = 63;
  localparam int DROP_MAX_LSB    = 46;
  localparam int MARK_PMAX_LSB   = 30;
  localparam int DROP_PMAX_LSB   = 14;
  localparam int MARK_SHIFT_LSB  = 10;
  localparam int DROP_SHIFT_LSB  = 6;
  localparam int QUEUE_ALPHA_LSB = 2;
  localparam int POOL_LSB        = 0;

  localparam logic [113:0] ENTRY_RESET = {17'h1FFFF, 17'h1FFFF, 17'h1FFFF, 17'h1FFFF, 46'd0};

  // Register word of a color entry as seen on the AXI port.
  function automatic logic [31:0] entry_word(input logic [113:0] entry, input logic [2:0] word);
    case (word)
      3'd0:    entry_word = {15'd0, entry[MARK_MIN_LSB +: 17]};
      3'd1:    entry_word = {15'd0, entry[MARK_MAX_LSB +: 17]};
      3'd2:    entry_word = {15'd0, entry[DROP_MIN_LSB +: 17]};
      3'd3:    entry_word = {15'd0, entry[DROP_MAX_LSB +: 17]};
      3'd4:    entry_word = {entry[DROP_PMAX_LSB +: 16], entry[MARK_PMAX_LSB +: 16]};
      3'd5:    entry_word = {18'd0, entry[POOL_LSB +: 2], entry[QUEUE_ALPHA_LSB +: 4],
                             entry[DROP_SHIFT_LSB +: 4], entry[MARK_SHIFT_LSB +: 4]};
      default: entry_word = 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Write bus
  // ==========================================================================

  // The reset pattern shares the bus with the write data, so the flops of
  // the table take the bus directly and the gates decide what loads.
  logic [113:0] write_bus;

  always_comb begin
    if (core_reset) begin
      write_bus = ENTRY_RESET;
    end else begin
      write_bus = {write_data[16:0], write_data[16:0], write_data[16:0], write_data[16:0],
                   write_data[15:0], write_data[31:16], write_data[3:0], write_data[7:4],
                   write_data[11:8], write_data[13:12]};
    end
  end

  // ==========================================================================
  // Load groups
  // ==========================================================================

  // A group holds the bits of an entry that one byte strobe of one word
  // loads, and is a contiguous slice of the entry.
  localparam int NUM_GROUPS = 18;

  localparam int GROUP_LSB [NUM_GROUPS] = '{
    MARK_MIN_LSB,   MARK_MIN_LSB + 8,  MARK_MIN_LSB + 16,
    MARK_MAX_LSB,   MARK_MAX_LSB + 8,  MARK_MAX_LSB + 16,
    DROP_MIN_LSB,   DROP_MIN_LSB + 8,  DROP_MIN_LSB + 16,
    DROP_MAX_LSB,   DROP_MAX_LSB + 8,  DROP_MAX_LSB + 16,
    MARK_PMAX_LSB,  MARK_PMAX_LSB + 8, DROP_PMAX_LSB,      DROP_PMAX_LSB + 8,
    DROP_SHIFT_LSB, POOL_LSB
  };

  localparam int GROUP_WIDTH [NUM_GROUPS] = '{
    8, 8, 1,
    8, 8, 1,
    8, 8, 1,
    8, 8, 1,
    8, 8, 8, 8,
    8, 6
  };

  // Shift fields share byte 0 of word 5, alpha and pool share byte 1.

  // The smallest group that a clock gate serves
  localparam int MIN_GATED_FLOPS = 2;
  logic [NUM_GROUPS-1:0] group_load;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 3; b++) begin
        group_load[3*w + b] = core_reset | ((write_word == 3'(w)) & write_strobe[b]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      group_load[12 + b] = core_reset | ((write_word == 3'd4) & write_strobe[b]);
    end
    group_load[16] = core_reset | ((write_word == 3'd5) & write_strobe[0]);
    group_load[17] = core_reset | ((write_word == 3'd5) & write_strobe[1]);
  end

  // ==========================================================================
  // Color entries
  // ==========================================================================

  logic [3*NUM_PROFILES-1:0][113:0] entries;

  for (genvar p = 0; p < NUM_PROFILES; p++) begin : gen_profile
    for (genvar c = 0; c < 3; c++) begin : gen_color
      logic         entry_enable;
      logic [113:0] entry_q;

      assign entry_enable = core_reset | (write_valid & (write_index == 4'(p)) & (write_color == 2'(c)));

      // A group of MIN_GATED_FLOPS or more has a gate of its own, open in
      // reset and for a write of its bytes. A narrower group (bit 16 of a
      // threshold) loads through a select on the free clock instead.
      for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
        if (GROUP_WIDTH[g] >= MIN_GATED_FLOPS) begin : gen_gated
          logic group_clk;

          aqm_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_enable & group_load[g]),
            .scan_mode (scan_mode),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
          );

          always_ff @(posedge group_clk) begin
            entry_q[GROUP_LSB[g] +: GROUP_WIDTH[g]] <= write_bus[GROUP_LSB[g] +: GROUP_WIDTH[g]];
          end
        end else begin : gen_select
          always_ff @(posedge clk) begin
            if (entry_enable & group_load[g]) begin
              entry_q[GROUP_LSB[g] +: GROUP_WIDTH[g]] <= write_bus[GROUP_LSB[g] +: GROUP_WIDTH[g]];
            end
          end
        end
      end

      assign entries[3*p + c] = entry_q;
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [3:0]                   weight_bus;
  logic [NUM_PROFILES-1:0][3:0] weights;

  assign weight_bus = core_reset ? 4'd0 : write_data[3:0];

  for (genvar p = 0; p < NUM_PROFILES; p++) begin : gen_weight
    logic weight_enable;
    logic weight_clk;

    assign weight_enable = core_reset
                           | (write_valid & (write_color == 2'd3) & (write_index == 4'(p)) & write_strobe[0]);

    aqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (weight_enable),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weights[p] <= weight_bus;
    end
  end

  // ==========================================================================
  // Lane read ports
  // ==========================================================================

  // Each port decodes its index and color once into a one-hot select of the
  // entries, shared by all bits, and every bit is an AND-OR under it. Color 3
  // reads the red entry.
  logic [1:0][3*NUM_PROFILES-1:0] lane_select;
  logic [1:0][NUM_PROFILES-1:0]   lane_profile;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int p = 0; p < NUM_PROFILES; p++) begin
        lane_profile[lane][p]      = prof_index[lane] == 4'(p);
        lane_select[lane][3*p]     = lane_profile[lane][p] & (prof_color[lane] == 2'd0);
        lane_select[lane][3*p + 1] = lane_profile[lane][p] & (prof_color[lane] == 2'd1);
        lane_select[lane][3*p + 2] = lane_profile[lane][p] & prof_color[lane][1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      prof_entry[lane]  = '0;
      prof_weight[lane] = '0;
      for (int e = 0; e < 3*NUM_PROFILES; e++) begin
        prof_entry[lane] |= {114{lane_select[lane][e]}} & entries[e];
      end
      for (int p = 0; p < NUM_PROFILES; p++) begin
        prof_weight[lane] |= {4{lane_profile[lane][p]}} & weights[p];
      end
    end
  end

  // ==========================================================================
  // Register read-back
  // ==========================================================================

  // Color 3 selects no entry, as the weight replaces the word.
  logic [3*NUM_PROFILES-1:0] read_select;
  logic [NUM_PROFILES-1:0]   read_profile;
  logic [113:0]              read_entry;
  logic [3:0]                read_weight;

  always_comb begin
    for (int p = 0; p < NUM_PROFILES; p++) begin
      read_profile[p]      = read_index == 4'(p);
      read_select[3*p]     = read_profile[p] & (read_color == 2'd0);
      read_select[3*p + 1] = read_profile[p] & (read_color == 2'd1);
      read_select[3*p + 2] = read_profile[p] & (read_color == 2'd2);
    end
  end

  always_comb begin
    read_entry  = '0;
    read_weight = '0;
    for (int e = 0; e < 3*NUM_PROFILES; e++) begin
      read_entry |= {114{read_select[e]}} & entries[e];
    end
    for (int p = 0; p < NUM_PROFILES; p++) begin
      read_weight |= {4{read_profile[p]}} & weights[p];
    end
  end

  assign read_data = (read_color == 2'd3) ? {28'd0, read_weight} : entry_word(read_entry, read_word);

endmodule
