// ---------------------------------------------------------------------------
// aqm_sync.sv : multi-stage synchronizer
// ---------------------------------------------------------------------------

module aqm_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic sync_out
);

  // The stages carry no reset, because they are what makes the reset.
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n};
  end

  assign sync_out = stage_q[STAGES-1];

endmodule
