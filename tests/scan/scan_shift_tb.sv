// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 38;
`else
  localparam int CHAINS = 4;
`endif
  localparam real HALF_PERIOD = 5.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clock = ~clock;

  // --------------------------------------------------------------------------
  // Design in shift
  // --------------------------------------------------------------------------
  // Both clocks of the top run in phase from one source. No chain crosses
  // between them, so their phase does not matter to the shift.
`ifdef SCAN_TOP
  ase_top dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .op_valid      (1'b0),
    .op_data       (256'd0),
    .op_ready      (),
    .rsp_valid     (),
    .rsp_data      (),
    .rsp_ready     (1'b0),
    .pm_off_req    (1'b0),
    .pm_power_good (1'b1),
    .pm_ready_off  (),
    .clk_dma       (clock),
    .rst_dma_n     (1'b1),
    .dma_i_valid   (1'b0),
    .dma_i_data    (512'd0),
    .dma_o_valid   (),
    .dma_o_data    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ase_slice dut (
    .clk_core    (clock),
    .rst_n       (1'b1),
    .disp_valid  (2'd0),
    .disp_lane0  (58'd0),
    .disp_lane1  (58'd0),
    .disp_credit (),
    .resp_valid  (),
    .resp_data   (),
    .resp_credit (1'b0),
    .ctl_clear   (1'b0),
    .ctl_ready   (),
    .ctl_idle    (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Pattern and record
  // --------------------------------------------------------------------------
  // Each falling edge samples scan_out, then drives the next pseudo-random
  // bit onto every scan_in. A bit driven at edge n reaches scan_out at edge
  // n + L on a chain of L flops.
  int                cycles;
  string             record;
  int                record_file;
  logic [63:0]       state = 64'h9e37_79b9_7f4a_7c15;
  logic [CHAINS-1:0] sampled;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", record)) begin
      $fatal(1, "scan: +cycles and +record must be given");
    end
    record_file = $fopen(record, "w");
    if (record_file == 0) begin
      $fatal(1, "scan: cannot write %s", record);
    end
    $fdisplay(record_file, "chains %0d cycles %0d", CHAINS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      sampled = scan_out;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[CHAINS-1:0];
      $fdisplay(record_file, "%0d %h %h", cycle, scan_in, sampled);
    end

    $fdisplay(record_file, "end");
    $fclose(record_file);
    $display("scan: %0d shift cycles recorded in %s", cycles, record);
    $finish;
  end

endmodule
