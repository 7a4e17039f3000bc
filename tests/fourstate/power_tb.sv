// ============================================================================
// power_tb.sv
// Four-state power-down and power-up check of ase_top
// ============================================================================

`timescale 1ns / 1ps

module power_tb;

  localparam realtime CORE_PERIOD  = 1.25;
  localparam realtime DMA_PERIOD   = 1.00;
  localparam int      RESET_CYCLES = 4;
  localparam int      READY_LIMIT  = 2000;
  localparam int      DRAIN_LIMIT  = 500;
  localparam int      ANSWER_LIMIT = 500;
  localparam int      OFF_CYCLES   = 300;
  localparam int      DMA_LATENCY  = 3;
  localparam int      WAKE_CYCLES  = 16;
  localparam int      REPORT_LIMIT = 20;
  localparam realtime TIME_LIMIT   = 20000.0;

  localparam logic [3:0] OP_INSERT   = 4'd1;
  localparam logic [3:0] OP_PROBE    = 4'd3;
  localparam logic [3:0] OP_CFG_READ = 4'd5;
  localparam logic [3:0] OP_INVALID  = 4'd9;
  localparam logic [3:0] ST_ADDED    = 4'd1;
  localparam logic [3:0] ST_ABSENT   = 4'd5;
  localparam logic [3:0] ST_ERROR    = 4'd7;
  localparam logic [3:0] ST_CFG_ACK  = 4'd8;
  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h02;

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

  // Supply-off tasks and the list of top registers, generated from the
  // design files
  `include "power_state.svh"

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
  // Errors
  // ==========================================================================
  typedef enum int {
    CHECK_REGISTERS,
    CHECK_OUTPUTS,
    CHECK_DMA,
    CHECK_SLICE,
    CHECK_TRAFFIC
  } check_t;

  int errors;
  int check_errors [5];

  // Every check prints its first errors, so one flood does not hide another
  task automatic report_error(input check_t check, input string message);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= REPORT_LIMIT) begin
      $display("fourstate: ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // Icarus 13 misreports $isunknown of a concatenation wider than 32 bits,
  // so concatenations pass through this function first.
  function automatic bit unknown(input logic [1023:0] value);
    return $isunknown(value);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #TIME_LIMIT;
    $display("fourstate: FAIL, time limit of %0t reached", TIME_LIMIT);
    $fatal(1);
  end

  // ==========================================================================
  // Unknown outputs and registers
  // ==========================================================================
  bit control_checked;
  bit state_checked;

  always @(op_ready or rsp_valid or pm_ready_off or scan_out or dma_o_valid or control_checked) begin
    if (control_checked && unknown({op_ready, rsp_valid, pm_ready_off, scan_out, dma_o_valid})) begin
      report_error(CHECK_OUTPUTS,
                   $sformatf("unknown control output: op_ready %b rsp_valid %b pm_ready_off %b dma_o_valid %b scan_out %b",
                             op_ready, rsp_valid, pm_ready_off, dma_o_valid, scan_out));
    end
  end

  always @(rsp_data or dma_o_data or state_checked) begin
    if (state_checked && unknown({rsp_data, dma_o_data})) begin
      report_error(CHECK_OUTPUTS, "unknown rsp_data or dma_o_data");
    end
  end

  // Registers are checked after every edge of either clock
  task automatic check_registers;
    int count;
    check_top_state(count, check_errors[CHECK_REGISTERS] < 3);
    if (count != 0) begin
      report_error(CHECK_REGISTERS, $sformatf("%0d top registers hold unknown bits", count));
    end
  endtask

  always @(negedge clk_core) if (state_checked) check_registers();
  always @(negedge clk_dma)  if (state_checked) check_registers();

  // Every slice register, memory read port and output with VDDS off
  task automatic check_slice_off(input string phase);
    int count;
    check_slice_state(count);
    if (count != SLICE_STATE_REGISTERS) begin
      report_error(CHECK_SLICE, $sformatf("%0d of %0d slice registers unknown %s", count, SLICE_STATE_REGISTERS, phase));
    end
    check_slice_outputs(count);
    if (count != 0) begin
      report_error(CHECK_SLICE, $sformatf("%0d of %0d slice outputs known %s", count, SLICE_OUTPUTS, phase));
    end
  endtask

  // ==========================================================================
  // DMA stream
  // ==========================================================================
  // A beat is offered in most cycles from the DMA reset on, and in every
  // cycle from the off request until the engine is on again. A beat driven
  // at a falling edge enters at the next rising edge, and it must be on the
  // outputs at the falling edge DMA_LATENCY cycles after it was driven.
  bit           dma_running;
  bit           dma_every_cycle;
  int           dma_cycle_beats;
  logic [31:0]  dma_seed;
  int           dma_sample;
  int           dma_beats;
  logic         dma_in_valid [$];
  logic [511:0] dma_in_data  [$];
  logic [511:0] dma_last_data;
  bit           dma_last_known;

  always @(negedge clk_dma) begin
    logic         sent_valid;
    logic [511:0] sent_data;

    if (dma_in_valid.size() == DMA_LATENCY) begin
      sent_valid = dma_in_valid.pop_front();
      sent_data  = dma_in_data.pop_front();
      if (sent_valid) begin
        dma_beats++;
        if (dma_every_cycle) dma_cycle_beats++;
        if (dma_o_valid !== 1'b1 || dma_o_data !== sent_data) begin
          report_error(CHECK_DMA, $sformatf("DMA beat %0d lost or changed", dma_beats));
        end
        dma_last_data  = sent_data;
        dma_last_known = 1'b1;
      end else begin
        if (dma_o_valid !== 1'b0) begin
          report_error(CHECK_DMA, "dma_o_valid without a beat");
        end
        if (dma_last_known && dma_o_data !== dma_last_data) begin
          report_error(CHECK_DMA, "dma_o_data changed without a beat");
        end
      end
    end

    if (dma_running) begin
      dma_seed    = {dma_seed[30:0], dma_seed[31] ^ dma_seed[21] ^ dma_seed[1] ^ dma_seed[0]};
      dma_sample++;
      dma_i_valid = dma_every_cycle || (dma_seed[1:0] != 2'b00);
      dma_i_data  = {16{dma_seed ^ 32'(dma_sample)}};
      dma_in_valid.push_back(dma_i_valid);
      dma_in_data.push_back(dma_i_data);
    end
  end

  // ==========================================================================
  // Operations and responses
  // ==========================================================================
  localparam int TAGS = 1024;

  logic [3:0]  expected_status [TAGS];
  logic [31:0] expected_value  [TAGS];
  bit          pending         [TAGS];
  bit          value_checked   [TAGS];
  int          outstanding;
  logic [15:0] next_tag;

  function automatic logic [10:0] vertex_of(input int slice, input int index);
    logic [7:0] row;
    logic [2:0] low;
    row = 8'(index);
    low = 3'(slice) ^ row[2:0] ^ row[5:3] ^ {1'b0, row[7:6]};
    return {row, low};
  endfunction

  function automatic logic [127:0] lane(input logic [3:0] opcode, input logic [31:0] vertex,
                                        input logic [31:0] neighbor, input logic [3:0] status);
    logic [127:0] value;
    if (next_tag >= TAGS) begin
      $display("fourstate: FAIL, more than %0d operations", TAGS);
      $fatal(1);
    end
    value = {32'd0, neighbor, vertex, next_tag, 12'd0, opcode};
    expected_status[next_tag] = status;
    pending[next_tag]         = 1'b1;
    outstanding++;
    next_tag++;
    return value;
  endfunction

  function automatic logic [127:0] read_register(input logic [7:0] address, input logic [31:0] value);
    expected_value[next_tag] = value;
    value_checked[next_tag]  = 1'b1;
    return lane(OP_CFG_READ, 32'd0, 32'(address), ST_CFG_ACK);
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
      for (int index = 0; index < 2; index++) begin
        logic [127:0] answer;
        logic [15:0]  tag;
        answer = rsp_data[128 * index +: 128];
        tag    = answer[31:16];
        if (answer[3:0] == 4'd0) continue;
        if (tag >= TAGS || !pending[tag]) begin
          report_error(CHECK_TRAFFIC, $sformatf("unexpected answer %h", answer));
        end else begin
          if (answer[3:0] !== expected_status[tag]) begin
            report_error(CHECK_TRAFFIC, $sformatf("answer %h, status %0d expected", answer, expected_status[tag]));
          end
          if (value_checked[tag] && answer[95:64] !== expected_value[tag]) begin
            report_error(CHECK_TRAFFIC, $sformatf("answer %h, data %h expected", answer, expected_value[tag]));
          end
          pending[tag] = 1'b0;
          outstanding--;
        end
      end
    end
  end

  task automatic wait_answers(input string phase);
    int waited;
    waited = 0;
    while (outstanding != 0 && waited < ANSWER_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (outstanding != 0) begin
      report_error(CHECK_TRAFFIC, $sformatf("%0d operations unanswered after %s", outstanding, phase));
    end
  endtask

  task automatic wait_ready(input string phase);
    int cycles;
    cycles = 0;
    while (op_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (op_ready !== 1'b1) begin
      $display("fourstate: FAIL, op_ready did not rise within %0d cycles of %s", READY_LIMIT, phase);
      $fatal(1);
    end
    $display("fourstate: op_ready rose %0d cycles after %s", cycles, phase);
  endtask

  // Six inserts to every slice write every response buffer entry
  task automatic fill_slices(input int first_index, input logic [31:0] neighbor);
    for (int index = first_index; index < first_index + 6; index += 2) begin
      for (int slice = 0; slice < 8; slice++) begin
        send(lane(OP_INSERT, vertex_of(slice, index), neighbor, ST_ADDED),
             lane(OP_INSERT, vertex_of(slice, index + 1), neighbor, ST_ADDED));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int cycles;
    int count;
    int released;
    int fewest_edges;

    rst_core_n    = 1'b1;
    rst_dma_n     = 1'b1;
    op_valid      = 1'b0;
    op_data       = '0;
    rsp_ready     = 1'b1;
    pm_off_req    = 1'b0;
    pm_power_good = 1'b1;
    dma_i_valid   = 1'b0;
    dma_i_data    = '0;
    dma_seed      = 32'h1D87_2B41;
    scan_en       = 1'b0;
    scan_in       = '0;
    errors        = 0;
    next_tag      = 16'd1;

    repeat (3) @(posedge clk_core);

    // ------------------------------------------------------------------------
    // Resets at their minimum length
    // ------------------------------------------------------------------------
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_dma);
        rst_dma_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_dma);
        @(negedge clk_dma);
        rst_dma_n = 1'b1;

        // The first beat enters at the third edge after the release, the
        // first edge at which the interface passes beats again
        repeat (2) @(negedge clk_dma);
        dma_running = 1'b1;
      end
    join
    repeat (2) @(negedge clk_core);
    control_checked = 1'b1;

    wait_ready("the core reset");

    // ------------------------------------------------------------------------
    // Traffic that loads every top register
    // ------------------------------------------------------------------------
    fill_slices(0, 32'd1000);
    send(lane(OP_INVALID, 32'd0, 32'd0, ST_ERROR), lane(OP_INVALID, 32'd1, 32'd0, ST_ERROR));
    send(lane(OP_INVALID, 32'd2, 32'd0, ST_ERROR), read_register(REG_ID, 32'h4153_4501));
    send(lane(OP_INVALID, 32'd3, 32'd0, ST_ERROR), '0);
    wait_answers("the first traffic");
    repeat (10) @(negedge clk_core);

    check_top_state(count, 1'b1);
    if (count != 0) begin
      report_error(CHECK_REGISTERS, $sformatf("%0d top registers are unknown before the power-down", count));
    end
    state_checked = 1'b1;
    $display("fourstate: %0d top registers checked from here on", TOP_STATE_REGISTERS);

    // ------------------------------------------------------------------------
    // Drain and power-down
    // ------------------------------------------------------------------------
    // The off request arrives as the last beat of a burst is taken, with the
    // burst still in the engine. Every operation must be answered before OFF.
    fill_slices(8, 32'd2000);
    pm_off_req      = 1'b1;
    dma_every_cycle = 1'b1;

    cycles = 0;
    while (pm_ready_off !== 1'b1 && cycles < DRAIN_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (pm_ready_off !== 1'b1) begin
      $display("fourstate: FAIL, pm_ready_off did not rise within %0d cycles", DRAIN_LIMIT);
      $fatal(1);
    end
    $display("fourstate: pm_ready_off rose %0d cycles after the last beat", cycles);
    if (outstanding != 0) begin
      report_error(CHECK_TRAFFIC, $sformatf("%0d operations unanswered in OFF", outstanding));
    end

    // ------------------------------------------------------------------------
    // VDDS off
    // ------------------------------------------------------------------------
    // A beat is offered through the whole off period. It must wait for ON.
    slice_supply_off();
    pm_power_good = 1'b0;
    #0.1;
    check_slice_off("after VDDS fell");
    fork
      send(lane(OP_PROBE, vertex_of(3, 0), 32'd1000, ST_ABSENT),
           lane(OP_INSERT, vertex_of(3, 0), 32'd1000, ST_ADDED));
      begin
        repeat (OFF_CYCLES) begin
          int clocks;
          int resets;
          @(posedge clk_core);
          #0.1;
          check_slice_controls(clocks, resets);
          if (clocks != 0 || resets != 0) begin
            report_error(CHECK_SLICE, $sformatf("%0d slice clocks running and %0d slice resets released with VDDS off",
                                                clocks, resets));
          end
          @(negedge clk_core);
          if (op_ready !== 1'b0) report_error(CHECK_OUTPUTS, "op_ready is not 0 with VDDS off");
        end

        // VDDS returns, and the regulator drops the request after power-good.
        // The slice registers stay unknown until the slice reset clears them.
        check_slice_off("before VDDS returned");
        slice_supply_on();
        pm_power_good = 1'b1;
        #0.1;
        check_slice_state(count);
        if (count != SLICE_STATE_REGISTERS) begin
          report_error(CHECK_SLICE, $sformatf("%0d of %0d slice registers unknown as VDDS returned",
                                              count, SLICE_STATE_REGISTERS));
        end
        repeat (20) @(negedge clk_core);
        for (int slice = 0; slice < SLICES; slice++) slice_reset_edges[slice] = 0;
        pm_off_req = 1'b0;
        wait_ready("the off request fell");
        dma_every_cycle = 1'b0;
      end
    join

    // Each slice must see its minimum reset with its clock running
    check_slice_controls(count, released);
    if (released != SLICES) begin
      report_error(CHECK_SLICE, $sformatf("%0d of %0d slice resets released in ON", released, SLICES));
    end
    fewest_edges = slice_reset_edges[0];
    for (int slice = 1; slice < SLICES; slice++) begin
      if (slice_reset_edges[slice] < fewest_edges) fewest_edges = slice_reset_edges[slice];
    end
    $display("fourstate: every slice clocked at least %0d times in reset during the wake", fewest_edges);
    if (fewest_edges < WAKE_CYCLES) begin
      report_error(CHECK_SLICE, $sformatf("a slice was clocked %0d times in reset, %0d needed", fewest_edges, WAKE_CYCLES));
    end

    // ------------------------------------------------------------------------
    // Engine after wake
    // ------------------------------------------------------------------------
    // Every set is empty after the slices wake, and no fault was taken.
    for (int slice = 0; slice < 8; slice++) begin
      send(lane(OP_PROBE, vertex_of(slice, 1), 32'd1000, ST_ABSENT),
           lane(OP_INSERT, vertex_of(slice, 1), 32'd3000, ST_ADDED));
    end
    send(read_register(REG_STATUS, 32'd0), '0);
    wait_answers("the wake");

    repeat (20) @(negedge clk_core);
    check_slice_state(count);
    $display("fourstate: %0d of %0d slice registers still unknown after the wake",
             count, SLICE_STATE_REGISTERS);
    $display("fourstate: %0d DMA beats checked, %0d of them offered in every cycle of the power cycle",
             dma_beats, dma_cycle_beats);
    if (dma_beats == 0 || dma_cycle_beats == 0) report_error(CHECK_DMA, "no DMA beat was checked");

    $display("fourstate: errors by check: top registers %0d, top outputs %0d, DMA %0d, slice state %0d, traffic %0d",
             check_errors[CHECK_REGISTERS], check_errors[CHECK_OUTPUTS], check_errors[CHECK_DMA],
             check_errors[CHECK_SLICE], check_errors[CHECK_TRAFFIC]);
    if (errors == 0) begin
      $display("fourstate: PASS");
      $finish;
    end
    $display("fourstate: FAIL, %0d errors", errors);
    $fatal(1);
  end

endmodule
