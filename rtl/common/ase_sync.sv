// ============================================================================
// ase_sync.sv
// Two-stage synchronizer built from plain flops
// ============================================================================

module ase_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // Both stages reset synchronously, so no flop here needs an asynchronous
  // clear and the chain stays a plain two-flop synchronizer.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
