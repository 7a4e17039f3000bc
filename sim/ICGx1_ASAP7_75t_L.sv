// ============================================================================
// ICGx1_ASAP7_75t_L.sv
// Simulation model of the LVT integrated clock gate
// ============================================================================

// The kit ships Verilog models for its RVT cells only. The latch is open
// while CLK is low, so an enable that changes after the rising edge takes
// effect on the next clock pulse.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
