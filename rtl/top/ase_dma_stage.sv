// ============================================================================
// ase_dma_stage.sv
// One register stage of the DMA feed-through
// ============================================================================

module ase_dma_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic load;
  logic gated_clk;

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Data behind the clock gate
  // --------------------------------------------------------------------------
  // The load is also blocked in reset. Otherwise the edge that clears the
  // valid bit of the last stage could still change dma_o_data.
  assign load = in_valid && !reset;

  ase_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= in_data;
  end

endmodule
