// ============================================================================
// ase_init_sweep.sv
// Directory and inline sweep after reset and clear
// ============================================================================

module ase_init_sweep (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,

  output logic       active,
  output logic       active_next,
  output logic [7:0] row
);

  assign active_next = reset | clear | (active & (row != 8'd255));

  always_ff @(posedge clk) begin
    active <= active_next;
    if (reset || clear || !active) begin
      row <= 8'd0;
    end else begin
      row <= row + 8'd1;
    end
  end

endmodule
