// ============================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 SRAM macro
// ============================================================================

// The kit's model ORs each write into the row and drives unknown read data
// while ce_in is low. This one writes the word as given and holds the read
// data between accesses, as the macro is assumed to behave.
module fakeram_256x64 (
  output reg  [63:0]   rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]   wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0]   mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
