// ---------------------------------------------------------------------------
// aqm_lfsr.sv : 16-bit random source of a lane
// ---------------------------------------------------------------------------

module aqm_lfsr #(
  parameter logic [15:0] SEED = 16'hACE1
) (
  input  logic        clk,
  input  logic        core_reset,
  output logic [15:0] value
);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      value <= SEED;
    end else begin
      value <= {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
  end

endmodule
