// ============================================================================
// ase_reset_sync.sv
// Reset synchronizer for both reset edges
// ============================================================================

module ase_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_sync
);

  logic stage1_n;
  logic stage2_n;

  // Assertion is synchronized as well as release, so the raw pin never
  // reaches a register that drives a port of a running neighbor.
  always_ff @(posedge clk) begin
    stage1_n <= reset_n_async;
    stage2_n <= stage1_n;
  end

  assign reset_sync = ~stage2_n;

endmodule
