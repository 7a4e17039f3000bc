// ============================================================================
// reset_tb.sv
// Four-state reset check of ase_top from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam realtime CORE_PERIOD  = 1.25;
  localparam realtime DMA_PERIOD   = 1.00;
  localparam int      RESET_CYCLES = 4;
  localparam int      READY_LIMIT  = 2000;
  localparam int      ANSWER_LIMIT = 200;
  localparam realtime TIME_LIMIT   = 20000.0;

  localparam logic [3:0] OP_INSERT   = 4'd1;
  localparam logic [3:0] OP_PROBE    = 4'd3;
  localparam logic [3:0] OP_CFG_READ = 4'd5;
  localparam logic [3:0] ST_ADDED    = 4'd1;
  localparam logic [3:0] ST_FOUND    = 4'd4;
  localparam logic [3:0] ST_CFG_ACK  = 4'd8;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk_core;
  logic         rst_core_n;
  logic         op_valid;
  logic [255:0] op_data;
  logic         op_ready;
  logic         rsp_valid;
  logic [255:0] rsp_data;
  logic         rsp_ready;
  logic         pm_off_req;
  logic         pm_power_good;
  logic         pm_ready_off;
  logic         clk_dma;
  logic         rst_dma_n;
  logic         dma_i_valid;
  logic [511:0] dma_i_data;
  logic         dma_o_valid;
  logic [511:0] dma_o_data;
  logic         scan_en;
  logic [37:0]  scan_in;
  logic [37:0]  scan_out;

  ase_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_ready     (rsp_ready),
    .pm_off_req    (pm_off_req),
    .pm_power_good (pm_power_good),
    .pm_ready_off  (pm_ready_off),
    .clk_dma       (clk_dma),
    .rst_dma_n     (rst_dma_n),
    .dma_i_valid   (dma_i_valid),
    .dma_i_data    (dma_i_data),
    .dma_o_valid   (dma_o_valid),
    .dma_o_data    (dma_o_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_dma = 1'b0;
    #0.3;
    forever #(DMA_PERIOD / 2) clk_dma = ~clk_dma;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  int  errors;
  bit  core_checked;
  bit  dma_checked;

  task automatic report_error(input string message);
    errors++;
    $display("fourstate: ERROR at %0t: %s", $realtime, message);
  endtask

  // Icarus 13 misreports $isunknown of a concatenation wider than 32 bits,
  // so concatenations pass through this function first.
  function automatic bit unknown(input logic [1023:0] value);
    return $isunknown(value);
  endfunction

  // Each output is checked on every change, so an unknown value between two
  // edges is caught too.
  always @(op_ready or rsp_valid or pm_ready_off or scan_out or core_checked) begin
    if (core_checked && unknown({op_ready, rsp_valid, pm_ready_off, scan_out})) begin
      report_error($sformatf("unknown core output: op_ready %b rsp_valid %b pm_ready_off %b scan_out %b",
                      op_ready, rsp_valid, pm_ready_off, scan_out));
    end
  end

  always @(negedge clk_core) begin
    if (core_checked && rsp_valid === 1'b1 && unknown(rsp_data)) begin
      report_error($sformatf("unknown rsp_data with rsp_valid: %h", rsp_data));
    end
  end

  always @(dma_o_valid or dma_checked) begin
    if (dma_checked && $isunknown(dma_o_valid)) begin
      report_error("unknown dma_o_valid");
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #TIME_LIMIT;
    $display("fourstate: FAIL, time limit of %0t reached", TIME_LIMIT);
    $fatal(1);
  end

  // ==========================================================================
  // Operations and responses
  // ==========================================================================
  logic [127:0] answers [$];

  function automatic logic [127:0] lane(input logic [3:0] opcode, input logic [15:0] tag,
                                        input logic [31:0] vertex, input logic [31:0] neighbor);
    return {32'd0, neighbor, vertex, tag, 12'd0, opcode};
  endfunction

  task automatic send(input logic [127:0] lane0, input logic [127:0] lane1);
    bit accepted;
    @(negedge clk_core);
    op_data  = {lane1, lane0};
    op_valid = 1'b1;
    forever begin
      accepted = op_ready;
      @(posedge clk_core);
      @(negedge clk_core);
      if (accepted) break;
    end
    op_valid = 1'b0;
    op_data  = '0;
  endtask

  always @(negedge clk_core) begin
    if (rsp_valid === 1'b1 && rsp_ready) begin
      if (rsp_data[3:0] != 4'd0) answers.push_back(rsp_data[127:0]);
      if (rsp_data[131:128] != 4'd0) answers.push_back(rsp_data[255:128]);
    end
  end

  task automatic expect_answer(input logic [15:0] tag, input logic [3:0] status);
    logic [127:0] answer;
    int           waited;
    waited = 0;
    while (answers.size() == 0 && waited < ANSWER_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (answers.size() == 0) begin
      report_error($sformatf("no answer to tag %0d", tag));
      return;
    end
    answer = answers.pop_front();
    if (answer[31:16] !== tag || answer[3:0] !== status) begin
      report_error($sformatf("answer %h, tag %0d status %0d expected", answer, tag, status));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int cycles;

    // Idle inputs, with unknown data while not valid
    rst_core_n    = 1'b1;
    rst_dma_n     = 1'b1;
    op_valid      = 1'b0;
    op_data       = 'x;
    rsp_ready     = 1'b1;
    pm_off_req    = 1'b0;
    pm_power_good = 1'b1;
    dma_i_valid   = 1'b0;
    dma_i_data    = 'x;
    scan_en       = 1'b0;
    scan_in       = '0;
    errors        = 0;

    repeat (3) @(posedge clk_core);

    // Both resets at their minimum length. The outputs are checked from the
    // third edge after each reset falls, where the interface has them at 0.
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_core);
        repeat (3) @(posedge clk_core);
        #0.1;
        core_checked = 1'b1;
      end
      begin
        @(negedge clk_dma);
        rst_dma_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_dma);
        @(negedge clk_dma);
        rst_dma_n = 1'b1;
      end
      begin
        @(negedge clk_dma);
        repeat (3) @(posedge clk_dma);
        #0.1;
        dma_checked = 1'b1;
      end
    join

    // Power sequence to ON
    cycles = 0;
    while (op_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (op_ready !== 1'b1) begin
      report_error($sformatf("op_ready did not rise within %0d cycles of the reset", READY_LIMIT));
    end else begin
      $display("fourstate: op_ready rose %0d cycles after the core reset was released", cycles);
    end

    // A few operations once the engine is on
    if (op_ready === 1'b1) begin
      op_data = '0;
      send(lane(OP_INSERT, 16'd1, 32'd5, 32'd77), lane(OP_PROBE, 16'd2, 32'd5, 32'd77));
      expect_answer(16'd1, ST_ADDED);
      expect_answer(16'd2, ST_FOUND);
      send(lane(OP_CFG_READ, 16'd3, 32'd0, 32'd0), '0);
      expect_answer(16'd3, ST_CFG_ACK);
    end

    repeat (20) @(posedge clk_core);
    if (errors == 0) begin
      $display("fourstate: PASS");
      $finish;
    end
    $display("fourstate: FAIL, %0d errors", errors);
    $fatal(1);
  end

endmodule
