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

  // The reset pattern shares the bus with the write data, so each flop of
  // the table sees a single two-way choice of bus or hold.
  logic [113:0] write_bus;
  logic [13:0]  byte_load;

  always_comb begin
    if (core_reset) begin
      write_bus = ENTRY_RESET;
    end else begin
      write_bus = {write_data[16:0], write_data[16:0], write_data[16:0], write_data[16:0],
                   write_data[15:0], write_data[31:16], write_data[3:0], write_data[7:4],
                   write_data[11:8], write_data[13:12]};
    end
  end

  // Byte lanes of the six words, in the order of the entry's fields.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      byte_load[3*w]     = core_reset | ((write_word == 3'(w)) & write_strobe[0]);
      byte_load[3*w + 1] = core_reset | ((write_word == 3'(w)) & write_strobe[1]);
      byte_load[3*w + 2] = core_reset | ((write_word == 3'(w)) & write_strobe[2]);
    end
    byte_load[12] = core_reset | ((write_word == 3'd4) & write_strobe[0]);
    byte_load[13] = core_reset | ((write_word == 3'd4) & write_strobe[1]);
  end

  // Load enable of every bit of an entry.
  logic [113:0] bit_load;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bit_load[MARK_MIN_LSB - 17*w +: 8]     = {8{byte_load[3*w]}};
      bit_load[MARK_MIN_LSB - 17*w + 8 +: 8] = {8{byte_load[3*w + 1]}};
      bit_load[MARK_MIN_LSB - 17*w + 16]     = byte_load[3*w + 2];
    end
    bit_load[MARK_PMAX_LSB +: 8]      = {8{byte_load[12]}};
    bit_load[MARK_PMAX_LSB + 8 +: 8]  = {8{byte_load[13]}};
    bit_load[DROP_PMAX_LSB +: 8]      = {8{core_reset | ((write_word == 3'd4) & write_strobe[2])}};
    bit_load[DROP_PMAX_LSB + 8 +: 8]  = {8{core_reset | ((write_word == 3'd4) & write_strobe[3])}};
    bit_load[MARK_SHIFT_LSB +: 4]     = {4{core_reset | ((write_word == 3'd5) & write_strobe[0])}};
    bit_load[DROP_SHIFT_LSB +: 4]     = {4{core_reset | ((write_word == 3'd5) & write_strobe[0])}};
    bit_load[QUEUE_ALPHA_LSB +: 4]    = {4{core_reset | ((write_word == 3'd5) & write_strobe[1])}};
    bit_load[POOL_LSB +: 2]           = {2{core_reset | ((write_word == 3'd5) & write_strobe[1])}};
  end

  // ==========================================================================
  // Color entries
  // ==========================================================================

  logic [3*NUM_PROFILES-1:0][113:0] entries;

  for (genvar p = 0; p < NUM_PROFILES; p++) begin : gen_profile
    for (genvar c = 0; c < 3; c++) begin : gen_color
      logic         entry_enable;
      logic         entry_clk;
      logic [113:0] entry_q;

      assign entry_enable = core_reset | (write_valid & (write_index == 4'(p)) & (write_color == 2'(c)));

      aqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // The gate opens in reset and for a write of this entry only.
      always_ff @(posedge entry_clk) begin
        for (int i = 0; i < 114; i++) begin
          if (bit_load[i]) begin
            entry_q[i] <= write_bus[i];
          end
        end
      end

      assign entries[3*p + c] = entry_q;
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic                         weight_enable;
  logic                         weight_clk;
  logic [NUM_PROFILES-1:0][3:0] weights;

  assign weight_enable = (write_valid & (write_color == 2'd3)) | core_reset;

  aqm_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_enable),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (core_reset) begin
      weights <= '0;
    end else begin
      for (int p = 0; p < NUM_PROFILES; p++) begin
        if (write_valid & (write_color == 2'd3) & (write_index == 4'(p)) & write_strobe[0]) begin
          weights[p] <= write_data[3:0];
        end
      end
    end
  end

  // ==========================================================================
  // Lane read ports
  // ==========================================================================

  // Color 3 reads the red entry.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      prof_entry[lane]  = '0;
      prof_weight[lane] = '0;
      for (int p = 0; p < NUM_PROFILES; p++) begin
        if (prof_index[lane] == 4'(p)) begin
          prof_weight[lane] = weights[p];
          if (prof_color[lane][1]) begin
            prof_entry[lane] = entries[3*p + 2];
          end else if (prof_color[lane][0]) begin
            prof_entry[lane] = entries[3*p + 1];
          end else begin
            prof_entry[lane] = entries[3*p];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Register read-back
  // ==========================================================================

  logic [113:0] read_entry;
  logic [3:0]   read_weight;

  always_comb begin
    read_entry  = '0;
    read_weight = '0;
    for (int p = 0; p < NUM_PROFILES; p++) begin
      if (read_index == 4'(p)) begin
        read_weight = weights[p];
        if (read_color == 2'd0) begin
          read_entry = entries[3*p];
        end else if (read_color == 2'd1) begin
          read_entry = entries[3*p + 1];
        end else begin
          read_entry = entries[3*p + 2];
        end
      end
    end
  end

  assign read_data = (read_color == 2'd3) ? {28'd0, read_weight} : entry_word(read_entry, read_word);

endmodule
