// ============================================================================
// ase_tb.sv
// Self-checking top-level testbench of ase_top
// ============================================================================

`timescale 1ns / 1ps

module ase_tb;

  import ase_pkg::*;
  import ase_ref_model_pkg::*;
  import ase_scoreboard_pkg::*;
  import ase_stimulus_pkg::*;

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
  // Limits
  // ==========================================================================
  localparam real DMA_PERIOD_NS   = 1.0;
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  DMA_RESET_MIN   = 4;
  localparam int  WAKE_TO_ON_MIN  = 16 + 1 + 256;
  localparam int  SYNC_EDGES_MAX  = 5;
  localparam int  WAIT_LIMIT      = 20000;
  localparam int  HIT_LATENCY     = 9;
  localparam int  HIGH_BITS       = 'h10_0000;
  localparam int  FILL_HASH       = 'h2C6;
  localparam logic [9:0] PAIR_HASH [4] = '{10'h0F1, 10'h10E, 10'h2B5, 10'h34A};

  // Inserts of the slot position case, in order: four inline, the
  // conversion, eleven that fill the table of 4 buckets and one that doubles it
  localparam logic [31:0] KEPT_SLOT_INSERTS [17] = '{8, 12, 13, 14, 15, 16, 20, 1, 5, 9, 2, 6, 10, 3, 7, 11, 17};

  // Edges from a waiting CFG_READ to the power fault. At offset 4 the slices
  // are still busy at the edge that empties the top, and from offset 6 on
  // only held answers remain.
  localparam int  BARRIER_FAULT_OFFSETS [3] = '{4, 6, 12};

  // Cycles from the beat of x and y to that of z in the second deferral
  localparam int  DEFER_OFFSET_FIRST = 8;
  localparam int  DEFER_OFFSET_LAST  = 18;

  typedef enum int {
    DMA_IDLE,
    DMA_RANDOM,
    DMA_TOGGLE
  } dma_mode_t;

  // ==========================================================================
  // Run state
  // ==========================================================================
  string         test_name;
  int            seed;
  real           period_ns;
  bit            started;
  ase_ref_model  model;
  ase_scoreboard board;
  ase_stimulus   stim;
  logic [127:0]  lane_batch [$];

  bit            offer_enable;
  bit            traffic_on;
  int            traffic_depth;
  int            rsp_ready_percent;
  dma_mode_t     dma_mode;

  // Core side
  longint        core_cycle;
  real           core_edge_time;
  int            core_low_edges;
  int            core_high_edges;
  int            core_last_low_edges;
  int            off_req_high_edges;
  int            off_req_low_edges;
  int            power_good_low_edges;
  bit            core_checks_on;
  int            ready_low_edges;
  bit            responses_lost;
  longint        responses_lost_from;
  longint        ready_hold_until;
  bit            prev_rsp_valid;
  bit            prev_rsp_ready;
  logic [255:0]  prev_rsp_data;

  // Measurement
  bit            window_open;
  longint        window_cycles;
  longint        window_lanes;
  longint        stall_cycles;

  // DMA side
  longint        dma_cycle;
  real           dma_edge_time;
  int            dma_low_edges;
  bit            dma_checks_on;
  bit            dma_sync_stage1;
  bit            dma_sync_stage2;
  bit            dma_history_valid [1:8];
  logic [511:0]  dma_history_data  [1:8];
  bit            dma_history_reset [1:3];
  logic [511:0]  dma_last_out;
  logic [511:0]  dma_toggle_base;
  longint        dma_beats_out;
  int            dma_latency_min;
  int            dma_latency_max;

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    void'($urandom(seed));

    model = new();
    board = new(model);
    stim  = new(board);

    clk_core             = 1'b0;
    clk_dma              = 1'b0;
    rst_core_n           = 1'b0;
    rst_dma_n            = 1'b0;
    op_valid             = 1'b0;
    op_data              = '0;
    rsp_ready            = 1'b0;
    pm_off_req           = 1'b0;
    pm_power_good        = 1'b1;
    dma_i_valid          = 1'b0;
    dma_i_data           = '0;
    scan_en              = 1'b0;
    scan_in              = '0;

    offer_enable         = 1'b1;
    rsp_ready_percent    = 100;
    dma_mode             = DMA_RANDOM;
    traffic_on           = 1'b0;
    traffic_depth        = 0;
    core_cycle           = 0;
    core_edge_time       = 0.0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    core_last_low_edges  = 0;
    off_req_high_edges   = 0;
    off_req_low_edges    = 100;
    power_good_low_edges = 0;
    core_checks_on       = 1'b0;
    ready_low_edges      = 0;
    responses_lost       = 1'b0;
    responses_lost_from  = 0;
    ready_hold_until     = 0;
    prev_rsp_valid       = 1'b0;
    prev_rsp_ready       = 1'b0;
    prev_rsp_data        = '0;
    window_open          = 1'b0;
    window_cycles        = 0;
    window_lanes         = 0;
    stall_cycles         = 0;
    dma_cycle            = 0;
    dma_edge_time        = 0.0;
    dma_low_edges        = 0;
    dma_checks_on        = 1'b0;
    dma_sync_stage1      = 1'b0;
    dma_sync_stage2      = 1'b0;
    for (int j = 1; j <= 8; j++) begin
      dma_history_valid[j] = 1'b0;
      dma_history_data[j]  = '0;
    end
    for (int j = 1; j <= 3; j++) dma_history_reset[j] = 1'b1;
    dma_last_out         = '0;
    dma_toggle_base      = stim.random_wide();
    dma_beats_out        = 0;
    dma_latency_min      = 1000;
    dma_latency_max      = 0;

    // The core reset puts the sequencer in OFF, and nothing is judged
    // until op_ready first rises after WAKE and INIT.
    board.discard   = 1'b1;
    board.sets_lost = 1'b1;
    started         = 1'b1;

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(DMA_PERIOD_NS * 0.3);
        forever #(DMA_PERIOD_NS / 2.0) clk_dma = ~clk_dma;
      end
    join_none

    repeat (8) @(posedge clk_core);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    rst_dma_n  = 1'b1;

    case (test_name)
      "basic":      run_basic();
      "growth":     run_growth();
      "hazard":     run_hazard();
      "config":     run_config();
      "reset":      run_reset();
      "power":      run_power();
      "workload":   run_workload();
      "latency":    run_latency();
      "random":     run_random();
      "scan_reset": run_scan_reset();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // Watchdog
  initial begin
    #1ms;
    bench_fail("watchdog: the run did not finish in 1 ms of simulated time");
  end

  // ==========================================================================
  // Core monitor and driver
  // ==========================================================================
  always @(posedge clk_core) begin
    if (started) begin
      core_edge_time = $realtime;
      core_cycle++;

      // Edges since each asynchronous input last changed
      if (!rst_core_n) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        if (core_low_edges != 0) core_last_low_edges = core_low_edges;
        core_low_edges = 0;
        core_high_edges++;
      end
      if (pm_off_req) begin
        off_req_high_edges++;
        off_req_low_edges = 0;
      end else begin
        off_req_high_edges = 0;
        off_req_low_edges++;
      end
      if (!pm_power_good) power_good_low_edges++;
      else                power_good_low_edges = 0;
      if (core_low_edges >= 4) begin
        core_checks_on = 1'b1;
        responses_lost = 1'b1;
      end
      if (responses_lost_from != 0 && core_cycle >= responses_lost_from) begin
        responses_lost      = 1'b1;
        responses_lost_from = 0;
      end

      if (core_checks_on) check_core_outputs();

      // Sets are lost only through OFF, WAKE and INIT, which keep op_ready
      // low for longer than any back-pressure from a flow-control stall.
      if (core_checks_on && op_ready && ready_low_edges >= WAKE_TO_ON_MIN && (board.discard || board.sets_lost)) begin
        board.flush();
        model.clear();
        board.discard   = 1'b0;
        board.sets_lost = 1'b0;
      end
      if (op_ready) ready_low_edges = 0;
      else          ready_low_edges++;

      // Transfers
      if (core_checks_on && op_valid && op_ready) begin
        board.on_transfer(op_data, core_cycle);
        if (stim.queue.size() == 0 || stim.queue[0] != op_data) begin
          bench_fail($sformatf("cycle %0d: driver lost track of the offered beat", core_cycle));
        end
        void'(stim.queue.pop_front());
        if (window_open) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (op_data[128 * lane +: 4] != OP_NOP) window_lanes++;
          end
        end
      end
      if (window_open) begin
        window_cycles++;
        if (op_valid && !op_ready) stall_cycles++;
      end
      if (core_checks_on && rsp_valid && rsp_ready) board.on_response(rsp_data, core_cycle);

      prev_rsp_valid = rsp_valid;
      prev_rsp_ready = rsp_ready;
      prev_rsp_data  = rsp_data;

      // Next beat and response ready
      if (offer_enable && stim.queue.size() > 0) begin
        op_valid <= 1'b1;
        op_data  <= stim.queue[0];
      end else begin
        op_valid <= 1'b0;
        op_data  <= stim.lane_nop() ^ {stim.lane_nop(), 128'b0};
      end
      rsp_ready <= ($urandom_range(99) < rsp_ready_percent);
    end
  end

  task automatic check_core_outputs();
    if (scan_out != '0) bench_fail($sformatf("cycle %0d: scan_out %h with scan_en 0", core_cycle, scan_out));

    // Core reset: op_ready low from the second edge, rsp_valid from the third
    if (core_low_edges >= 3 && op_ready) bench_fail($sformatf("cycle %0d: op_ready high in core reset", core_cycle));
    if (core_low_edges >= 4 && rsp_valid) bench_fail($sformatf("cycle %0d: rsp_valid high in core reset", core_cycle));
    // Every operation in flight and every response held at a core reset or
    // power fault is lost, so rsp_valid stays low until an operation
    // accepted after WAKE and INIT is answered.
    if (responses_lost && rsp_valid) begin
      if (board.discard || !board.answers_outstanding(rsp_data)) begin
        bench_fail($sformatf("cycle %0d: rsp_valid high with a response lost at a core reset or power fault",
                             core_cycle));
      end
      responses_lost = 1'b0;
    end
    // A reset pin low at a single edge reaches op_ready one edge after release
    if (op_ready && core_low_edges == 0 && core_high_edges <= WAKE_TO_ON_MIN &&
        core_high_edges + core_last_low_edges > 2) begin
      bench_fail($sformatf("cycle %0d: op_ready high %0d edges after the core reset, before WAKE and INIT could end",
                           core_cycle, core_high_edges));
    end
    if (op_ready && core_cycle <= ready_hold_until) begin
      bench_fail($sformatf("cycle %0d: op_ready high before WAKE and INIT could end", core_cycle));
    end

    // Power requests
    if (op_ready && off_req_high_edges > SYNC_EDGES_MAX) begin
      bench_fail($sformatf("cycle %0d: op_ready high %0d edges into pm_off_req", core_cycle, off_req_high_edges));
    end
    if (op_ready && power_good_low_edges > SYNC_EDGES_MAX) begin
      bench_fail($sformatf("cycle %0d: op_ready high with pm_power_good low", core_cycle));
    end
    if (pm_ready_off) begin
      if (op_ready) bench_fail($sformatf("cycle %0d: pm_ready_off and op_ready both high", core_cycle));
      if (off_req_low_edges > SYNC_EDGES_MAX) begin
        bench_fail($sformatf("cycle %0d: pm_ready_off high %0d edges after pm_off_req fell", core_cycle,
                             off_req_low_edges));
      end
      if (!board.discard && board.outstanding() != 0) begin
        bench_fail($sformatf("cycle %0d: pm_ready_off with %0d accepted operations unanswered", core_cycle,
                             board.outstanding()));
      end
      board.sets_lost = 1'b1;
    end

    // A response holds until it is taken
    if (prev_rsp_valid && !prev_rsp_ready && !board.discard && core_low_edges == 0) begin
      if (!rsp_valid || rsp_data != prev_rsp_data) begin
        bench_fail($sformatf("cycle %0d: response beat changed before it was taken", core_cycle));
      end
    end
  endtask

  // Outputs change only at a rising edge of their own clock
  always @(op_ready or rsp_valid or rsp_data or pm_ready_off) begin
    if (core_checks_on && $realtime != core_edge_time) begin
      bench_fail($sformatf("core output changed at %0.3f ns, away from the clk_core edge at %0.3f ns",
                           $realtime, core_edge_time));
    end
  end

  always @(dma_o_valid or dma_o_data) begin
    if (dma_checks_on && $realtime != dma_edge_time) begin
      bench_fail($sformatf("DMA output changed at %0.3f ns, away from the clk_dma edge at %0.3f ns",
                           $realtime, dma_edge_time));
    end
  end

  // scan_en held at 0 outside scan_reset
  // The flow times scan_en setup at the 10 ns shift period only, so every
  // functional run must keep it at 0 on both clocks.
  always @(posedge clk_core or posedge clk_dma) begin
    if (started && test_name != "scan_reset" && scan_en !== 1'b0) begin
      bench_fail($sformatf("scan_en %b in the %s run, which must hold it at 0", scan_en, test_name));
    end
  end

  // ==========================================================================
  // DMA driver and reference
  // ==========================================================================
  always @(posedge clk_dma) begin
    if (started) begin
      bit          reset_active;
      bit          expect_valid;
      dma_edge_time = $realtime;
      dma_cycle++;

      if (!rst_dma_n) dma_low_edges++;
      if (dma_low_edges >= 5) dma_checks_on = 1'b1;

      // Bench copy of the two-flop reset synchronizer
      reset_active    = !dma_sync_stage2;
      dma_sync_stage2 = dma_sync_stage1;
      dma_sync_stage1 = rst_dma_n;

      // A beat survives when the synchronized reset was low at each of its three edges
      expect_valid = dma_history_valid[3] && !dma_history_reset[3] && !dma_history_reset[2] &&
                     !dma_history_reset[1];
      if (dma_checks_on) begin
        if (dma_o_valid != expect_valid) begin
          bench_fail($sformatf("clk_dma cycle %0d: dma_o_valid %0d, expected %0d", dma_cycle, dma_o_valid,
                               expect_valid));
        end
        if (expect_valid && dma_o_data != dma_history_data[3]) begin
          bench_fail($sformatf("clk_dma cycle %0d: dma_o_data is not the beat of three cycles before", dma_cycle));
        end
        if (!dma_o_valid && dma_o_data != dma_last_out) begin
          bench_fail($sformatf("clk_dma cycle %0d: dma_o_data changed while dma_o_valid was 0", dma_cycle));
        end
        if (dma_o_valid) begin
          dma_beats_out++;
          for (int j = 1; j <= 8; j++) begin
            if (dma_history_valid[j] && dma_history_data[j] == dma_o_data) begin
              if (j < dma_latency_min) dma_latency_min = j;
              if (j > dma_latency_max) dma_latency_max = j;
              break;
            end
          end
        end
      end
      dma_last_out = dma_o_data;

      for (int j = 8; j > 1; j--) begin
        dma_history_valid[j] = dma_history_valid[j - 1];
        dma_history_data[j]  = dma_history_data[j - 1];
      end
      dma_history_valid[1] = dma_i_valid;
      dma_history_data[1]  = dma_i_data;
      dma_history_reset[3] = dma_history_reset[2];
      dma_history_reset[2] = dma_history_reset[1];
      dma_history_reset[1] = reset_active;

      case (dma_mode)
        DMA_RANDOM: begin
          dma_i_valid <= 1'($urandom_range(1));
          dma_i_data  <= stim.random_wide();
        end
        DMA_TOGGLE: begin
          logic [511:0] beat;
          beat        = dma_cycle[0] ? ~dma_toggle_base : dma_toggle_base;
          beat[31:0]  = dma_cycle[31:0];
          dma_i_valid <= 1'b1;
          dma_i_data  <= beat;
        end
        default: begin
          dma_i_valid <= 1'b0;
          dma_i_data  <= stim.random_wide();
        end
      endcase
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait until every queued beat is transferred
  task automatic wait_sent(input string what);
    int waited;
    waited = 0;
    while (stim.queue.size() != 0) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) bench_fail($sformatf("%s: beats not accepted within %0d cycles", what, WAIT_LIMIT));
    end
    @(posedge clk_core);
  endtask

  // Wait until every beat is transferred and answered
  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (stim.queue.size() != 0 || board.outstanding() != 0) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        bench_fail($sformatf("%s: %0d beats unsent and %0d operations unanswered after %0d cycles", what,
                             stim.queue.size(), board.outstanding(), WAIT_LIMIT));
      end
    end
  endtask

  task automatic wait_ready(input string what, input int limit);
    int waited;
    waited = 0;
    while (!(op_ready && !board.discard && !board.sets_lost)) begin
      @(posedge clk_core);
      if (++waited > limit) bench_fail($sformatf("%s: op_ready not back within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_ready_off(input string what, input int limit);
    int waited;
    waited = 0;
    while (!pm_ready_off) begin
      @(posedge clk_core);
      if (++waited > limit) bench_fail($sformatf("%s: pm_ready_off not high within %0d cycles", what, limit));
    end
  endtask

  function automatic void expect_true(input bit condition, input string what);
    if (!condition) bench_fail($sformatf("test construction: %s", what));
  endfunction

  // ==========================================================================
  // Resets and power control
  // ==========================================================================
  function automatic void loss_event();
    board.flush();
    board.discard   = 1'b1;
    board.sets_lost = 1'b1;
  endfunction

  task automatic core_reset(input int low_cycles, input real fall_fraction);
    @(posedge clk_core);
    #(period_ns * fall_fraction);
    rst_core_n  = 1'b0;
    model.fault = 1'b0;
    loss_event();

    // A core reset that holds the core logic at the edge that would act on a
    // power fault, E + 2, leaves rsp_valid to its own rule
    if (responses_lost_from != 0 && core_cycle + 3 <= responses_lost_from) responses_lost_from = 0;

    #(period_ns * low_cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic dma_reset(input int low_cycles, input real fall_fraction);
    @(posedge clk_dma);
    #(DMA_PERIOD_NS * fall_fraction);
    rst_dma_n = 1'b0;
    #(DMA_PERIOD_NS * low_cycles);
    rst_dma_n = 1'b1;
  endtask

  // pm_power_good falls outside OFF. The first edge to sample it low is
  // the next one, E, and rsp_valid must be low from edge E + 2 on, which
  // the monitor reads one edge later.
  task automatic power_fault();
    @(posedge clk_core);
    #(period_ns * 0.35);
    pm_power_good       = 1'b0;
    model.fault         = 1'b1;
    responses_lost_from = core_cycle + 4;
    loss_event();
  endtask

  task automatic set_power_good(input bit value);
    @(posedge clk_core);
    #(period_ns * 0.6);
    pm_power_good = value;
  endtask

  task automatic set_off_request(input bit value);
    @(posedge clk_core);
    #(period_ns * 0.45);
    pm_off_req = value;
  endtask

  // Regulator side of a full power cycle, from pm_ready_off to ON
  task automatic regulator_cycle(input string what);
    expect_true(pm_ready_off && pm_off_req, "regulator cycle starts in OFF");
    set_power_good(1'b0);
    cycles(40);
    if (!pm_ready_off) bench_fail($sformatf("%s: pm_ready_off fell while VDDS was off", what));
    set_power_good(1'b1);
    cycles(10);
    set_off_request(1'b0);
    ready_hold_until = core_cycle + WAKE_TO_ON_MIN;
    wait_ready(what, 2000);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Keeps the offer queue fed while traffic_on is set
  task automatic start_traffic(input int depth);
    traffic_on    = 1'b1;
    traffic_depth = depth;
    fork
      begin
        while (traffic_on) begin
          while (stim.queue.size() < traffic_depth) stim.send(stim.random_lane(), stim.random_lane());
          @(posedge clk_core);
        end
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    stop_traffic();
    drain("end of run");
    cycles(20);
    if (board.outstanding() != 0) bench_fail("operations left unanswered at the end");
    if (dma_checks_on && dma_beats_out == 0 && test_name != "latency") bench_fail("no DMA beat was checked");
    $display("run %s: %0d lanes accepted, %0d answered, %0d clk_core cycles", test_name, board.accepted_lanes,
             board.answered_lanes, core_cycle);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // ==========================================================================
  // Run: basic
  // ==========================================================================
  task automatic run_basic();
    logic [10:0] vertex_a;
    logic [10:0] vertex_b;
    logic [10:0] vertex_c;
    logic [10:0] kept     [SLICES];

    vertex_a = vertex_of(3'd0, 8'd5);
    vertex_b = vertex_of(3'd0, 8'd6);
    vertex_c = vertex_of(3'd0, 8'd7);
    rsp_ready_percent = 70;
    wait_ready("start", 1000);

    // Registers
    stim.send1(stim.lane_config(1'b0, REG_ID, 32'h0));
    stim.send1(stim.lane_config(1'b0, REG_CONTROL, 32'h0));
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    stim.send1(stim.lane_config(1'b1, REG_ID, 32'hDEAD_BEEF));
    stim.send1(stim.lane_config(1'b1, REG_STATUS, 32'h1));
    stim.send1(stim.lane_config(1'b1, REG_CONTROL, 32'h0));
    stim.send(stim.lane_config(1'b0, REG_STATUS, 32'h0), stim.lane_config(1'b0, REG_ID, 32'h0));

    // Empty and inline vertex
    stim.probe(vertex_a, 100);
    stim.delete(vertex_a, 100);
    stim.insert(vertex_a, 300);
    stim.insert(vertex_a, 100);
    stim.insert(vertex_a, 400);
    stim.insert(vertex_a, 200);
    stim.insert(vertex_a, 100);
    stim.probe(vertex_a, 200);
    stim.probe(vertex_a, 250);
    stim.delete(vertex_a, 200);
    stim.probe(vertex_a, 100);
    stim.probe(vertex_a, 300);
    stim.probe(vertex_a, 400);
    stim.probe(vertex_a, 200);
    stim.insert(vertex_a, 250);
    stim.delete(vertex_a, 100);
    stim.delete(vertex_a, 400);
    stim.insert(vertex_a, 50);
    stim.insert(vertex_a, 32'h8000_0000);
    stim.probe(vertex_a, 50);
    stim.probe(vertex_a, 250);
    stim.probe(vertex_a, 300);
    stim.probe(vertex_a, 32'h8000_0000);

    // Conversion on the fifth insert, then table operations
    stim.insert(vertex_a, 32'h0000_0133);
    stim.probe(vertex_a, 50);
    stim.probe(vertex_a, 250);
    stim.probe(vertex_a, 300);
    stim.probe(vertex_a, 32'h8000_0000);
    stim.probe(vertex_a, 32'h0000_0133);
    stim.insert(vertex_a, 300);
    stim.delete(vertex_a, 250);
    stim.probe(vertex_a, 250);
    stim.insert(vertex_a, 250);
    stim.insert(vertex_a, 600);
    stim.insert(vertex_a, 601);
    stim.delete(vertex_a, 50);
    stim.delete(vertex_a, 300);
    stim.insert(vertex_a, 602);
    for (int j = 0; j < 8; j++) stim.insert(vertex_a, 32'h0001_0000 + 37 * j);
    stim.delete(vertex_a, 250);
    stim.delete(vertex_a, 600);
    stim.delete(vertex_a, 601);
    stim.delete(vertex_a, 602);
    stim.delete(vertex_a, 32'h8000_0000);
    stim.delete(vertex_a, 32'h0000_0133);
    for (int j = 0; j < 8; j++) stim.delete(vertex_a, 32'h0001_0000 + 37 * j);
    stim.probe(vertex_a, 602);
    stim.insert(vertex_a, 700);
    stim.probe(vertex_a, 700);

    // Inline vertex emptied by deletes
    stim.insert(vertex_b, 9);
    stim.insert(vertex_b, 3);
    stim.insert(vertex_b, 6);
    stim.delete(vertex_b, 3);
    stim.delete(vertex_b, 9);
    stim.delete(vertex_b, 6);
    stim.probe(vertex_b, 6);
    stim.delete(vertex_b, 6);
    stim.insert(vertex_b, 6);
    drain("basic sets");

    // Slot positions kept through a rehash, in every slice. A neighbor below
    // 1,024 is its own hash. The sorted inline row puts 8 in slot 0 of bucket
    // 0 and 12 in slot 1, and the rehash to 8 buckets moves 12 to bucket 4
    // and keeps 8 in slot 0. After the delete of 8, the insert of 24 takes
    // that tombstone ahead of the EMPTY slot 1 and answers a count of 0.
    for (int s = 0; s < SLICES; s++) kept[s] = vertex_of(3'(s), 8'd40);
    foreach (KEPT_SLOT_INSERTS[j]) begin
      for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_INSERT, kept[s], KEPT_SLOT_INSERTS[j]));
    end
    for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_DELETE, kept[s], 8));
    for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_INSERT, kept[s], 24));
    batch_end();
    drain("slot positions through a rehash");
    for (int s = 0; s < SLICES; s++) begin
      int first;
      first = model.table_first_bucket(kept[s]);
      expect_true(model.table_buckets(kept[s]) == 8 && model.slot[s][first][0] == 24 &&
                  model.slot[s][first][1] == SLOT_EMPTY && model.slot[s][first + 4][1] == 12 &&
                  model.tomb[s][40] == 0, "insert of 24 takes the tombstone of 8 in slot 0 of bucket 0");
    end

    // Invalid lanes mixed with valid ones on one vertex
    stim.send(stim.lane_op(OP_INSERT, vertex_c, 11), stim.lane_raw(4'd6, {21'b0, vertex_c}, 11));
    stim.send(stim.lane_raw(4'd15, {21'b0, vertex_c}, 11), stim.lane_op(OP_PROBE, vertex_c, 11));
    for (int code = 7; code <= 14; code++) begin
      stim.send(stim.lane_op(OP_INSERT, vertex_c, 32'(20 + code)), stim.lane_raw(4'(code), {21'b0, vertex_c}, 32'(20 + code)));
    end
    stim.send(stim.lane_raw(OP_INSERT, 32'd2048, 5), stim.lane_op(OP_DELETE, vertex_c, 27));
    stim.send(stim.lane_raw(OP_DELETE, 32'hFFFF_FFFF, 5), stim.lane_op(OP_PROBE, vertex_c, 27));
    stim.send(stim.lane_raw(OP_PROBE, 32'h0001_0003, 5), stim.lane_op(OP_INSERT, vertex_c, 27));
    stim.send(stim.lane_op(OP_INSERT, vertex_c, SLOT_TOMBSTONE), stim.lane_op(OP_PROBE, vertex_c, SLOT_EMPTY));
    stim.send(stim.lane_op(OP_DELETE, vertex_c, SLOT_EMPTY), stim.lane_op(OP_DELETE, vertex_c, SLOT_TOMBSTONE));
    stim.send(stim.lane_op(OP_PROBE, vertex_c, SLOT_TOMBSTONE), stim.lane_op(OP_INSERT, vertex_c, SLOT_EMPTY));
    stim.send(stim.lane_op(OP_DELETE, vertex_c, 11), stim.lane_config(1'b0, 8'h03, 0));
    stim.send(stim.lane_config(1'b1, 8'hFF, 1), stim.lane_op(OP_PROBE, vertex_c, 11));
    stim.send(stim.lane_config(1'b1, 8'h80, 1), stim.lane_op(OP_INSERT, vertex_c, 11));

    // NOP lanes
    stim.send(stim.lane_nop(), stim.lane_op(OP_PROBE, vertex_c, 11));
    stim.send(stim.lane_nop(), stim.lane_nop());
    stim.send(stim.lane_op(OP_PROBE, vertex_c, 27), stim.lane_nop());
    drain("invalid lanes");

    // Short random mix over every slice
    stim.make_pool(24);
    rsp_ready_percent = 50;
    stim.random_beats(300);
    drain("basic random");
  endtask

  // ==========================================================================
  // Run: growth
  // ==========================================================================
  // Lanes are paired into beats in the order they are given
  function automatic void batch(input logic [127:0] lane);
    lane_batch.push_back(lane);
    if (lane_batch.size() == 2) begin
      stim.send(lane_batch[0], lane_batch[1]);
      lane_batch.delete();
    end
  endfunction

  function automatic void batch_end();
    if (lane_batch.size() == 1) stim.send1(lane_batch[0]);
    lane_batch.delete();
  endfunction

  // Status the model gives a watched lane at its transfer
  function automatic logic [15:0] watched(input logic [127:0] lane);
    op_lane_t fields;
    fields = lane;
    board.watch[fields.tag] = 1'b1;
    batch(lane);
    return fields.tag;
  endfunction

  function automatic logic [3:0] given(input logic [15:0] tag);
    if (!board.given_status.exists(tag)) return ST_NONE;
    return board.given_status[tag];
  endfunction

  task automatic clear_sets(input string what);
    stim.send1(stim.lane_config(1'b1, REG_CONTROL, 32'h1));
    drain(what);
  endtask

  // The chain of rehashes marks each buddy only as its step starts, so a
  // slice must see no conversion until its chain has answered. Each slice
  // gets one insert per round and none after its SPILL.
  task automatic grow_until_spill(input logic [10:0] vertex [SLICES], input logic [9:0] hash, input int first,
                                  input string what);
    bit          spilled [SLICES];
    logic [15:0] tag     [SLICES];
    int          left;
    foreach (spilled[s]) spilled[s] = 1'b0;
    left = SLICES;
    for (int j = first; j < first + 64; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (!spilled[s]) tag[s] = watched(stim.lane_op(OP_INSERT, vertex[s], neighbor_with_hash(hash, j)));
      end
      batch_end();
      wait_sent(what);
      for (int s = 0; s < SLICES; s++) begin
        if (!spilled[s] && given(tag[s]) == ST_SPILL) begin
          spilled[s] = 1'b1;
          left--;
        end
      end
      if (left == 0) begin
        drain(what);
        return;
      end
    end
    bench_fail($sformatf("test construction: %s never answered SPILL in every slice", what));
  endtask

  // Vertices first to last of every slice converted, eight at a time. A
  // probe and a delete of an absent neighbor come before each conversion.
  task automatic convert_range(input int first, input int last, input string what);
    for (int start = first; start <= last; start += 8) begin
      int stop;
      stop = (start + 7 < last) ? start + 7 : last;
      for (int step = 0; step < 7; step++) begin
        for (int index = start; index <= stop; index++) begin
          for (int s = 0; s < SLICES; s++) begin
            logic [10:0] vertex;
            vertex = vertex_of(3'(s), 8'(index));
            case (step)
              4:       batch(stim.lane_op(OP_PROBE, vertex, neighbor_with_hash(FILL_HASH, 9)));
              5:       batch(stim.lane_op(OP_DELETE, vertex, neighbor_with_hash(FILL_HASH, 9)));
              6:       batch(stim.lane_op(OP_INSERT, vertex, neighbor_with_hash(FILL_HASH, 4)));
              default: batch(stim.lane_op(OP_INSERT, vertex, neighbor_with_hash(FILL_HASH, step)));
            endcase
          end
        end
      end
    end
    batch_end();
    drain(what);
  endtask

  // Inserts into x and y of every slice whose windows are full for them,
  // y's in lane 1 of x's beat or four beats later, so that it resolves
  // while x's rehash runs. Operations on y follow its insert.
  task automatic rehash_pair(input logic [10:0] x [SLICES], input logic [10:0] y [SLICES],
                             input logic [9:0] x_hash, input logic [9:0] y_hash, input bit same_beat,
                             input logic [3:0] y_status, input string what);
    logic [127:0] x_lane   [SLICES];
    logic [127:0] y_lane   [SLICES];
    logic [15:0]  x_tag    [SLICES];
    logic [15:0]  y_tag    [SLICES];
    int           x_size   [SLICES];
    int           y_size   [SLICES];
    logic [31:0]  y_neighbor;
    longint       x_answer;
    longint       y_answer;
    op_lane_t     fields;

    // Each neighbor differs from the filled window in the hash bit that the
    // doubled table adds
    for (int s = 0; s < SLICES; s++) begin
      x_size[s] = model.table_buckets(x[s]);
      y_size[s] = model.table_buckets(y[s]);
      x_lane[s] = stim.lane_op(OP_INSERT, x[s], neighbor_with_hash(x_hash ^ 10'(x_size[s]), 100));
      y_lane[s] = stim.lane_op(OP_INSERT, y[s], neighbor_with_hash(y_hash ^ 10'(y_size[s]), 100));
      fields    = x_lane[s];
      x_tag[s]  = fields.tag;
      fields    = y_lane[s];
      y_tag[s]  = fields.tag;
      board.track[x_tag[s]] = 1'b1;
      board.track[y_tag[s]] = 1'b1;
      board.watch[x_tag[s]] = 1'b1;
      board.watch[y_tag[s]] = 1'b1;
    end

    // Inserts
    if (same_beat) begin
      for (int s = 0; s < SLICES; s++) stim.send(x_lane[s], y_lane[s]);
    end else begin
      for (int s = 0; s < SLICES; s += 2) stim.send(x_lane[s], x_lane[s + 1]);
      for (int s = 0; s < SLICES; s += 2) stim.send(y_lane[s], y_lane[s + 1]);
    end

    // Operations on y behind its insert
    for (int s = 0; s < SLICES; s++) begin
      y_neighbor = neighbor_with_hash(y_hash ^ 10'(y_size[s]), 100);
      batch(stim.lane_op(OP_PROBE, y[s], y_neighbor));
      batch(stim.lane_op(OP_INSERT, y[s], y_neighbor));
      batch(stim.lane_op(OP_DELETE, y[s], neighbor_with_hash(y_hash, 0)));
      batch(stim.lane_op(OP_PROBE, y[s], neighbor_with_hash(y_hash, 0)));
      batch(stim.lane_op(OP_INSERT, y[s], neighbor_with_hash(y_hash, 0)));
    end
    batch_end();
    drain(what);

    for (int s = 0; s < SLICES; s++) begin
      expect_true(given(x_tag[s]) == ST_ADDED && model.table_buckets(x[s]) == 2 * x_size[s], {what, ": x doubled"});
      expect_true(given(y_tag[s]) == y_status &&
                  model.table_buckets(y[s]) == (y_status == ST_ADDED ? 2 * y_size[s] : y_size[s]),
                  {what, ": y doubled or refused"});
      x_answer = board.sent_cycle[x_tag[s]] + board.latency[x_tag[s]];
      y_answer = board.sent_cycle[y_tag[s]] + board.latency[y_tag[s]];

      // y resolves at edge 5 and x's run on the doubled table four edges
      // before its answer
      expect_true(board.sent_cycle[y_tag[s]] + HIT_LATENCY < x_answer, {what, ": y resolved during the rehash of x"});

      // One rehash at a time in a slice
      if (y_status == ST_ADDED && y_answer <= x_answer) begin
        bench_fail($sformatf("%s: slice %0d answered the rehash of y at cycle %0d, before that of x at cycle %0d", what,
                             s, y_answer, x_answer));
      end
    end
  endtask

  // Inserts into x, y and z (vertex[0] to vertex[2]) of every slice, whose
  // windows are full for them. x and y share beat s, so that y is deferred
  // during the rehash of x, and z follows in beat s + offset. Operations on
  // y follow their insert. hit marks the slices that answered z before y,
  // where z took the engine between the rehash of x and the rerun of y.
  task automatic deferred_twice(input logic [10:0] vertex [3][SLICES], input int offset, output bit hit [SLICES],
                                output int sent_offset [SLICES]);
    logic [127:0] lane   [3][SLICES];
    logic [15:0]  tag    [3][SLICES];
    int           size   [3][SLICES];
    longint       answer [3][SLICES];
    bit           lifted [SLICES];
    int           left;
    int           first;
    int           second;
    int           waits;
    logic [31:0]  y_neighbor;
    string        what;
    op_lane_t     fields;

    what = $sformatf("second deferral at offset %0d", offset);
    for (int v = 0; v < 3; v++) begin
      for (int s = 0; s < SLICES; s++) begin
        size[v][s] = model.table_buckets(vertex[v][s]);
        lane[v][s] = stim.lane_op(OP_INSERT, vertex[v][s], neighbor_with_hash(PAIR_HASH[v] ^ 10'(size[v][s]), 100));
        fields     = lane[v][s];
        tag[v][s]  = fields.tag;
        board.track[tag[v][s]] = 1'b1;
        board.watch[tag[v][s]] = 1'b1;
      end
    end

    // Inserts, with empty beats ahead of those of z
    for (int s = 0; s < SLICES; s++) stim.send(lane[0][s], lane[1][s]);
    for (int beat = SLICES; beat < offset; beat++) stim.send(stim.lane_nop(), stim.lane_nop());
    for (int s = 0; s < SLICES; s++) stim.send1(lane[2][s]);

    // Operations on y behind its insert
    for (int s = 0; s < SLICES; s++) begin
      y_neighbor = neighbor_with_hash(PAIR_HASH[1] ^ 10'(size[1][s]), 100);
      batch(stim.lane_op(OP_PROBE, vertex[1][s], y_neighbor));
      batch(stim.lane_op(OP_INSERT, vertex[1][s], y_neighbor));
      batch(stim.lane_op(OP_DELETE, vertex[1][s], neighbor_with_hash(PAIR_HASH[1], 0)));
      batch(stim.lane_op(OP_PROBE, vertex[1][s], neighbor_with_hash(PAIR_HASH[1], 0)));
      batch(stim.lane_op(OP_INSERT, vertex[1][s], neighbor_with_hash(PAIR_HASH[1], 0)));
    end
    batch_end();

    // The scoreboard refuses an insert that needs runs while another waits
    // for the engine, because either may take a buddy that both need. The
    // buddies of tables of one size are distinct, so the mark of y is
    // removed once y is transferred, ahead of z.
    foreach (lifted[s]) lifted[s] = 1'b0;
    left = SLICES;
    for (int waited = 0; left > 0; waited++) begin
      if (waited > WAIT_LIMIT) bench_fail($sformatf("%s: inserts not accepted within %0d cycles", what, WAIT_LIMIT));
      @(posedge clk_core);
      for (int s = 0; s < SLICES; s++) begin
        if (!lifted[s] && board.pending.exists(tag[1][s])) begin
          expect_true(!board.pending.exists(tag[2][s]) && board.rehash_waiting[s].exists(tag[1][s]),
                      {what, ": y waits for the engine before z is sent"});
          board.rehash_waiting[s].delete(tag[1][s]);
          lifted[s] = 1'b1;
          left--;
        end
      end
    end
    drain(what);

    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < 3; v++) begin
        expect_true(given(tag[v][s]) == ST_ADDED && model.table_buckets(vertex[v][s]) == 2 * size[v][s],
                    {what, ": x, y and z doubled"});
        answer[v][s] = board.sent_cycle[tag[v][s]] + board.latency[tag[v][s]];
      end
      expect_true(board.sent_cycle[tag[1][s]] + HIT_LATENCY < answer[0][s], {what, ": y resolved during the rehash of x"});
      sent_offset[s] = int'(board.sent_cycle[tag[2][s]] - board.sent_cycle[tag[0][s]]);
      hit[s]         = (answer[2][s] < answer[1][s]);

      // One rehash at a time in a slice, that of x first. Each later one
      // takes an issue cycle for every old bucket after the answer before it.
      first  = hit[s] ? 2 : 1;
      second = hit[s] ? 1 : 2;
      if (answer[first][s] <= answer[0][s] + size[first][s] ||
          answer[second][s] <= answer[first][s] + size[second][s]) begin
        bench_fail($sformatf("%s: slice %0d answered the rehashes of x, y and z at cycles %0d, %0d and %0d", what, s,
                             answer[0][s], answer[1][s], answer[2][s]));
      end

      // y waits for the rest of the rehash of x, for that of z when it is
      // deferred again, and for its own, each within 4N + 8 cycles
      waits = hit[s] ? 3 : 2;
      if (board.latency[tag[1][s]] > HIT_LATENCY + waits * (4 * size[1][s] + 8)) begin
        bench_fail($sformatf("%s: slice %0d answered y after %0d cycles, beyond %0d rehash bounds", what, s,
                             board.latency[tag[1][s]], waits));
      end

      // Doubled tables of x and z
      for (int v = 0; v < 3; v += 2) begin
        batch(stim.lane_op(OP_PROBE, vertex[v][s], neighbor_with_hash(PAIR_HASH[v] ^ 10'(size[v][s]), 100)));
        batch(stim.lane_op(OP_PROBE, vertex[v][s], neighbor_with_hash(PAIR_HASH[v], 15)));
      end
    end
    batch_end();
    drain(what);
  endtask

  task automatic run_growth();
    logic [10:0] grower [SLICES];
    logic [10:0] pair   [4][SLICES];
    logic [10:0] first  [SLICES];
    logic [10:0] second [SLICES];
    logic [10:0] late   [SLICES];
    logic [15:0] tag    [SLICES];
    logic [31:0] stored [SLICES][$];
    logic [31:0] value;
    logic [10:0] triple [3][SLICES];
    bit          hit    [SLICES];
    int          sent   [SLICES];
    string       hits   [SLICES];
    string       summary;

    rsp_ready_percent = 90;
    wait_ready("start", 1000);

    // One vertex per slice grown to 1,024 buckets. Its first neighbors share
    // a wrapping hash and set bits 31:30, and the second of them stays in slot
    // 1 of its home bucket in bank 2 through every rehash. Random neighbors
    // and tombstones follow.
    for (int s = 0; s < SLICES; s++) grower[s] = vertex_of(3'(s), 8'd17);
    for (int j = 0; j < 5; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        batch(stim.lane_op(OP_INSERT, grower[s], neighbor_with_hash(10'h3FE, HIGH_BITS + (j % 2) * 32'h20_0000 + j)));
      end
    end
    for (int j = 0; j < 24; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        do value = $urandom(); while (value == SLOT_EMPTY || value == SLOT_TOMBSTONE);
        stored[s].push_back(value);
        batch(stim.lane_op(OP_INSERT, grower[s], value));
      end
    end
    for (int j = 0; j < 6; j++) begin
      for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_DELETE, grower[s], stored[s][4 * j]));
    end
    batch_end();
    grow_until_spill(grower, 10'h3FE, HIGH_BITS + 5, "growth to 1,024 buckets");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_buckets(grower[s]) == 1024, "vertex grown to 1,024 buckets");
      for (int j = 0; j < 4; j++) batch(stim.lane_op(OP_INSERT, grower[s], neighbor_with_hash(10'h3FE ^ 10'h200, 100 + j)));
      batch(stim.lane_op(OP_INSERT, grower[s], neighbor_with_hash(10'h3FE, 200)));
      foreach (stored[s][j]) batch(stim.lane_op(OP_PROBE, grower[s], stored[s][j]));
      for (int j = 0; j < 5; j++) begin
        batch(stim.lane_op(OP_PROBE, grower[s], neighbor_with_hash(10'h3FE, HIGH_BITS + (j % 2) * 32'h20_0000 + j)));
      end
      for (int j = 5; j < 24; j++) batch(stim.lane_op(OP_PROBE, grower[s], neighbor_with_hash(10'h3FE, HIGH_BITS + j)));
    end
    for (int j = 0; j < 150; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        do value = $urandom(); while (value == SLOT_EMPTY || value == SLOT_TOMBSTONE);
        stored[s].push_back(value);
        batch(stim.lane_op(OP_INSERT, grower[s], value));
      end
    end
    for (int j = 0; j < 40; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        batch(stim.lane_op(OP_DELETE, grower[s], stored[s][$urandom_range(stored[s].size() - 1)]));
        batch(stim.lane_op(OP_INSERT, grower[s], stored[s][$urandom_range(stored[s].size() - 1)]));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      foreach (stored[s][j]) batch(stim.lane_op(OP_PROBE, grower[s], stored[s][j]));
    end
    batch_end();
    drain("growth to 1,024 buckets");

    // The table holds every run of its slice, so a conversion has none
    for (int j = 0; j < 5; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (j == 4) begin
          batch(stim.lane_op(OP_PROBE, vertex_of(3'(s), 8'd18), 32'h0000_0999));
          batch(stim.lane_op(OP_DELETE, vertex_of(3'(s), 8'd18), 32'h0000_0999));
          tag[s] = watched(stim.lane_op(OP_INSERT, vertex_of(3'(s), 8'd18), 32'h0000_0900 + 3 * j));
        end else begin
          batch(stim.lane_op(OP_INSERT, vertex_of(3'(s), 8'd18), 32'h0000_0900 + 3 * j));
        end
      end
    end
    batch_end();
    wait_sent("conversion in a full slice");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(given(tag[s]) == ST_SPILL && model.free_runs(s) == 0, "conversion in a full slice");
      batch(stim.lane_op(OP_PROBE, vertex_of(3'(s), 8'd18), 32'h0000_090C));
    end
    batch_end();
    drain("conversion in a full slice");

    // Buddy taken: the first table (run 0) stops at 512 buckets because the
    // second holds run 128, the second run in bit-reversed order.
    clear_sets("CLEAR before the buddy test");
    for (int s = 0; s < SLICES; s++) begin
      first[s]  = vertex_of(3'(s), 8'd3);
      second[s] = vertex_of(3'(s), 8'd9);
      late[s]   = vertex_of(3'(s), 8'd20);
    end
    for (int j = 0; j < 5; j++) begin
      for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_INSERT, first[s], 32'h0000_1000 + 67 * j));
    end
    batch_end();
    drain("first table");
    for (int j = 0; j < 5; j++) begin
      for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_INSERT, second[s], 32'h0000_2000 + 71 * j));
    end
    batch_end();
    drain("second table");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_first_bucket(first[s]) == 0 && model.table_first_bucket(second[s]) == 512,
                  "bit-reversed runs 0 and 128");
    end
    grow_until_spill(first, 10'h155, 0, "growth into a taken buddy");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_buckets(first[s]) == 512, "first table stops at 512 buckets");
      batch(stim.lane_op(OP_INSERT, first[s], neighbor_with_hash(10'h155 ^ 10'h100, 300)));
      batch(stim.lane_op(OP_INSERT, first[s], neighbor_with_hash(10'h155 ^ 10'h200, 301)));
    end
    batch_end();
    drain("growth into a taken buddy");
    grow_until_spill(second, 10'h2AA, 0, "growth of the second table");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_buckets(second[s]) == 512, "second table grows to 512 buckets");
      batch(stim.lane_op(OP_INSERT, second[s], neighbor_with_hash(10'h2AA ^ 10'h100, 300)));
    end
    batch_end();
    drain("growth of the second table");
    for (int j = 0; j < 5; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (j == 4) tag[s] = watched(stim.lane_op(OP_INSERT, late[s], 32'h0000_3000 + 73 * j));
        else        batch(stim.lane_op(OP_INSERT, late[s], 32'h0000_3000 + 73 * j));
      end
    end
    batch_end();
    wait_sent("conversion with no free run");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(given(tag[s]) == ST_SPILL && model.free_runs(s) == 0, "conversion with no free run");
      batch(stim.lane_op(OP_PROBE, late[s], 32'h0000_3000));
      for (int j = 0; j < 20; j++) batch(stim.lane_op(OP_PROBE, first[s], neighbor_with_hash(10'h155, j)));
      for (int j = 0; j < 20; j++) batch(stim.lane_op(OP_PROBE, second[s], neighbor_with_hash(10'h2AA, j)));
    end
    batch_end();
    drain("buddy taken");

    // Rehash pairs. An insert that needs a rehash while another vertex of its
    // slice rehashes waits for the engine and then doubles its own table.
    // Indexes 7 to 10 take runs 0, 128, 64 and 192, and each is filled in
    // one window.
    clear_sets("CLEAR before the rehash pairs");
    for (int v = 0; v < 4; v++) begin
      for (int s = 0; s < SLICES; s++) pair[v][s] = vertex_of(3'(s), 8'(7 + v));
      for (int j = 0; j < 16; j++) begin
        for (int s = 0; s < SLICES; s++) begin
          batch(stim.lane_op(OP_INSERT, pair[v][s], neighbor_with_hash(PAIR_HASH[v], j)));
        end
      end
      batch_end();
      drain("rehash pair tables");
    end
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_first_bucket(pair[0][s]) == 0 && model.table_first_bucket(pair[1][s]) == 512 &&
                  model.table_first_bucket(pair[2][s]) == 256 && model.table_first_bucket(pair[3][s]) == 768,
                  "rehash pair tables at runs 0, 128, 64 and 192");
    end
    rehash_pair(pair[0], pair[1], PAIR_HASH[0], PAIR_HASH[1], 1'b1, ST_ADDED, "rehash pair in one beat, 4 buckets");
    rehash_pair(pair[2], pair[3], PAIR_HASH[2], PAIR_HASH[3], 1'b0, ST_ADDED, "rehash pair in two beats, 4 buckets");

    // Each table grown alone from 8 to 32 buckets
    for (int v = 0; v < 4; v++) begin
      for (int s = 0; s < SLICES; s++) begin
        batch(stim.lane_op(OP_INSERT, pair[v][s], neighbor_with_hash(PAIR_HASH[v] ^ 10'h010, 100)));
      end
      batch_end();
      drain("rehash pair tables grown to 32 buckets");
    end
    rehash_pair(pair[0], pair[1], PAIR_HASH[0], PAIR_HASH[1], 1'b1, ST_ADDED, "rehash pair in one beat, 32 buckets");
    rehash_pair(pair[2], pair[3], PAIR_HASH[2], PAIR_HASH[3], 1'b0, ST_ADDED, "rehash pair in two beats, 32 buckets");

    // Index 8 grows alone until the table of index 10 at bucket 768 stops it
    // at 256 buckets. Its next rehash then answers SPILL beside a rehash of
    // index 7.
    grow_until_spill(pair[1], PAIR_HASH[1], 16, "index 8 grown into index 10");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_buckets(pair[1][s]) == 256, "index 8 stops at 256 buckets");
    end
    rehash_pair(pair[0], pair[1], PAIR_HASH[0], PAIR_HASH[1], 1'b1, ST_SPILL, "rehash pair with a taken buddy");
    for (int v = 0; v < 4; v++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < 17; j++) batch(stim.lane_op(OP_PROBE, pair[v][s], neighbor_with_hash(PAIR_HASH[v], j)));
        for (int k = 2; k <= 8; k++) begin
          batch(stim.lane_op(OP_PROBE, pair[v][s], neighbor_with_hash(PAIR_HASH[v] ^ 10'(1 << k), 100)));
        end
      end
    end
    batch_end();
    drain("rehash pair end");

    // Second deferral. z takes the engine between the rehash of x and the
    // rerun of y, so y waits for that rehash as well. The issue cycle of z
    // follows from the slice's pipeline, so its beat is swept over offsets
    // that reach past the rerun of y. Each offset takes three fresh tables of
    // 4 buckets in even runs, whose odd buddies no conversion takes.
    clear_sets("CLEAR before the second deferral");
    foreach (hits[s]) hits[s] = "";
    for (int offset = DEFER_OFFSET_FIRST; offset <= DEFER_OFFSET_LAST; offset++) begin
      for (int v = 0; v < 3; v++) begin
        for (int s = 0; s < SLICES; s++) triple[v][s] = vertex_of(3'(s), 8'(3 * (offset - DEFER_OFFSET_FIRST) + v));
      end
      for (int j = 0; j < 16; j++) begin
        for (int v = 0; v < 3; v++) begin
          for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_INSERT, triple[v][s], neighbor_with_hash(PAIR_HASH[v], j)));
        end
      end
      batch_end();
      drain("second deferral tables");
      deferred_twice(triple, offset, hit, sent);
      for (int s = 0; s < SLICES; s++) begin
        if (hit[s]) hits[s] = {hits[s], $sformatf(" %0d", sent[s])};
      end
    end
    summary = "";
    foreach (hits[s]) begin
      if (hits[s] != "") summary = {summary, $sformatf(", slice %0d at%s", s, hits[s])};
    end
    if (summary == "") begin
      bench_fail($sformatf("second deferral: no offset from %0d to %0d answered z before y in any slice",
                           DEFER_OFFSET_FIRST, DEFER_OFFSET_LAST));
    end
    $display("second deferral: z answered before y%s", summary);

    // Every run of every slice taken by conversions. The vertex at index 2
    // gets run 64 and grows to 16 buckets, where run 68 of index 34 stops it.
    // Index 253 then finds no free run.
    clear_sets("CLEAR before the run fill");
    convert_range(0, 34, "conversions up to run 68");
    for (int s = 0; s < SLICES; s++) grower[s] = vertex_of(3'(s), 8'd2);
    grow_until_spill(grower, 10'(FILL_HASH), 5, "growth stopped by run 68");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_first_bucket(grower[s]) == 256 && model.table_buckets(grower[s]) == 16,
                  "index 2 holds runs 64 to 67");
    end
    convert_range(35, 253, "conversions to the last run");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.free_runs(s) == 0 && model.table_buckets(vertex_of(3'(s), 8'd252)) == 4 &&
                  model.table_buckets(vertex_of(3'(s), 8'd253)) == 0, "every run taken once");
    end
    for (int index = 0; index < 254; index++) begin
      for (int s = 0; s < SLICES; s++) begin
        batch(stim.lane_op(OP_PROBE, vertex_of(3'(s), 8'(index)), neighbor_with_hash(FILL_HASH, index % 5)));
      end
    end
    for (int j = 0; j < 17; j++) begin
      for (int s = 0; s < SLICES; s++) batch(stim.lane_op(OP_PROBE, grower[s], neighbor_with_hash(FILL_HASH, j)));
    end
    batch_end();
    drain("run fill");

    // Run 56 free while run 184, next to it in bit-reversed order, is taken.
    // Index 13 (run 176) grows to 64 buckets over runs 176 to 191 until run
    // 160 of index 5 stops it. Index 28 must then get run 56 and not run 120,
    // which index 14 (run 112) needs to grow to 64 buckets before run 96 of
    // index 6 stops it.
    clear_sets("CLEAR before run 56");
    convert_range(0, 27, "conversions of indexes 0 to 27");
    for (int s = 0; s < SLICES; s++) grower[s] = vertex_of(3'(s), 8'd13);
    grow_until_spill(grower, 10'(FILL_HASH), 5, "growth over run 184");
    convert_range(28, 28, "conversion after run 184 was taken");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_first_bucket(grower[s]) == 4 * 176 && model.table_buckets(grower[s]) == 64 &&
                  model.table_first_bucket(vertex_of(3'(s), 8'd28)) == 4 * 56, "index 28 gets run 56");
      second[s] = vertex_of(3'(s), 8'd14);
    end
    grow_until_spill(second, 10'(FILL_HASH), 5, "growth over run 120");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_first_bucket(second[s]) == 4 * 112 && model.table_buckets(second[s]) == 64,
                  "index 14 grows over run 120");
      tag[s] = watched(stim.lane_op(OP_INSERT, second[s], neighbor_with_hash(10'(FILL_HASH) ^ 10'h020, 40)));
    end
    batch_end();
    wait_sent("insert that needs 64 buckets");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(given(tag[s]) == ST_ADDED, "insert that needs 64 buckets");
      for (int j = 0; j < 17; j++) begin
        batch(stim.lane_op(OP_PROBE, grower[s], neighbor_with_hash(FILL_HASH, j)));
        batch(stim.lane_op(OP_PROBE, second[s], neighbor_with_hash(FILL_HASH, j)));
      end
    end
    batch_end();
    drain("run 56");

    // A buddy whose only taken run is 252. Indexes 0 to 63 take the runs up
    // to 252, and index 31 (run 248) then grows to 16 buckets and stops
    // there, because run 252 lies in the buddy of 16 buckets.
    clear_sets("CLEAR before run 252");
    convert_range(0, 63, "conversions up to run 252");
    for (int s = 0; s < SLICES; s++) grower[s] = vertex_of(3'(s), 8'd31);
    grow_until_spill(grower, 10'(FILL_HASH), 5, "growth stopped by run 252");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(model.table_first_bucket(vertex_of(3'(s), 8'd63)) == 4 * 252 &&
                  model.table_first_bucket(grower[s]) == 4 * 248 && model.table_buckets(grower[s]) == 16,
                  "index 31 stops at run 252");
      tag[s] = watched(stim.lane_op(OP_INSERT, grower[s], neighbor_with_hash(10'(FILL_HASH) ^ 10'h010, 40)));
    end
    batch_end();
    wait_sent("insert that needs 32 buckets");
    for (int s = 0; s < SLICES; s++) begin
      expect_true(given(tag[s]) == ST_SPILL, "insert that needs 32 buckets");
      for (int j = 0; j < 17; j++) batch(stim.lane_op(OP_PROBE, grower[s], neighbor_with_hash(FILL_HASH, j)));
      for (int j = 0; j < 5; j++) batch(stim.lane_op(OP_PROBE, vertex_of(3'(s), 8'd63), neighbor_with_hash(FILL_HASH, j)));
    end
    batch_end();
    drain("run 252");
  endtask

  // ==========================================================================
  // Run: hazard
  // ==========================================================================
  // Rehash of 252 buckets under steady traffic on other vertices of the
  // slice. Runs 128 and 64 are taken first, so the table stops at 256
  // buckets. An update also takes the issue cycle four slots after its own,
  // so under updates a rehash step finds four free issue cycles only after
  // it has held the operations off.
  task automatic rehash_under_traffic(input logic [2:0] slice, input bit updates, input string what);
    logic [10:0]  vertex;
    logic [127:0] trigger;
    op_lane_t     trigger_fields;
    longint       start_cycle;
    longint       rehash_cycles;
    longint       rehash_bound;
    int           count;

    vertex = vertex_of(slice, 8'd50);
    stim.fill_same_hash(vertex, 10'h0A5, 0, 16);
    drain({"rehash under ", what, ", fill"});
    for (int j = 0; j < 5; j++) stim.insert(vertex_of(slice, 8'd51), 32'h0000_7000 + 5 * j);
    drain({"rehash under ", what, ", second table"});
    for (int j = 0; j < 5; j++) stim.insert(vertex_of(slice, 8'd52), 32'h0000_7100 + 5 * j);
    drain({"rehash under ", what, ", third table"});

    trigger = stim.lane_op(OP_INSERT, vertex, neighbor_with_hash(10'h0A5, 16));
    trigger_fields = trigger;
    stim.send1(trigger);
    wait_sent({"rehash under ", what, ", trigger"});

    // The chain doubles 4 to 256 buckets and then answers SPILL. The design
    // specification bounds each rehash of N old buckets by 4N + 8 cycles under
    // any traffic, and the response by 9 cycles after the last one.
    rehash_bound = 9;
    for (int old_size = 4; old_size <= 128; old_size *= 2) rehash_bound += 4 * old_size + 8;
    start_cycle = core_cycle;
    count = 0;
    while (board.pending.exists(trigger_fields.tag)) begin
      while (stim.queue.size() < 4) begin
        if (updates) begin
          logic [127:0] lanes [2];
          // One neighbor inserted into 64 inline vertices, then deleted
          for (int lane = 0; lane < 2; lane++) begin
            logic [3:0] opcode;
            opcode      = ((count + lane) / 64) % 2 == 0 ? OP_INSERT : OP_DELETE;
            lanes[lane] = stim.lane_op(opcode, vertex_of(slice, 8'(60 + (count + lane) % 64)), 32'h0000_0005);
          end
          stim.send(lanes[0], lanes[1]);
          count += 2;
        end else begin
          stim.send1(stim.lane_op(OP_PROBE, vertex_of(slice, 8'(60 + count % 150)), 32'(count)));
          count++;
        end
      end
      @(posedge clk_core);
      if (core_cycle - start_cycle > rehash_bound) begin
        bench_fail($sformatf("rehash under steady %s not answered within its bound of %0d cycles", what, rehash_bound));
      end
    end
    rehash_cycles = core_cycle - start_cycle;
    drain({"rehash under ", what});
    expect_true(model.table_buckets(vertex) == 256, "rehashed table stops at 256 buckets");
    $display("FIGURE rehash_cycles_under_%s %0d", what, rehash_cycles);
  endtask

  task automatic run_hazard();
    logic [10:0] vertices [8];
    logic [10:0] vertex_hot;
    logic [10:0] others [$];

    rsp_ready_percent = 80;
    wait_ready("start", 1000);
    for (int k = 0; k < 8; k++) vertices[k] = vertex_of(3'd3, 8'(30 + k));

    // Two lanes of one beat on one vertex, inline and table
    stim.insert(vertices[0], 40);
    stim.insert(vertices[0], 20);
    for (int j = 0; j < 8; j++) stim.insert(vertices[1], 32'h0000_5000 + 13 * j);
    stim.send(stim.lane_op(OP_INSERT, vertices[0], 30), stim.lane_op(OP_PROBE, vertices[0], 30));
    stim.send(stim.lane_op(OP_INSERT, vertices[0], 10), stim.lane_op(OP_INSERT, vertices[0], 10));
    stim.send(stim.lane_op(OP_DELETE, vertices[0], 20), stim.lane_op(OP_PROBE, vertices[0], 20));
    stim.send(stim.lane_op(OP_DELETE, vertices[0], 40), stim.lane_op(OP_DELETE, vertices[0], 40));
    stim.send(stim.lane_op(OP_INSERT, vertices[0], 50), stim.lane_op(OP_INSERT, vertices[0], 60));
    stim.send(stim.lane_op(OP_INSERT, vertices[0], 70), stim.lane_op(OP_PROBE, vertices[0], 70));
    stim.send(stim.lane_op(OP_PROBE, vertices[0], 10), stim.lane_op(OP_PROBE, vertices[0], 10));
    stim.send(stim.lane_op(OP_INSERT, vertices[1], 77), stim.lane_op(OP_PROBE, vertices[1], 77));
    stim.send(stim.lane_op(OP_DELETE, vertices[1], 77), stim.lane_op(OP_INSERT, vertices[1], 77));
    stim.send(stim.lane_op(OP_INSERT, vertices[1], 78), stim.lane_op(OP_DELETE, vertices[1], 78));
    stim.send(stim.lane_op(OP_PROBE, vertices[1], 78), stim.lane_op(OP_PROBE, vertices[1], 77));

    // Update then probe in the next beats
    for (int j = 0; j < 6; j++) begin
      stim.send1(stim.lane_op(OP_INSERT, vertices[1], 32'h0000_6000 + j));
      stim.send1(stim.lane_op(OP_PROBE, vertices[1], 32'h0000_6000 + j));
      stim.send1(stim.lane_op(OP_DELETE, vertices[0], 10 * j));
      stim.send1(stim.lane_op(OP_PROBE, vertices[0], 10 * j));
    end
    drain("same-vertex hazards");

    // Back-to-back updates and probes on different vertices of one slice
    for (int k = 2; k < 8; k++) begin
      for (int j = 0; j < 6; j++) stim.insert(vertices[k], 32'h0001_0000 * k + 97 * j);
    end
    drain("tables for back-to-back traffic");
    for (int beat = 0; beat < 300; beat++) begin
      logic [127:0] lanes [2];
      for (int lane = 0; lane < 2; lane++) begin
        logic [10:0] vertex;
        logic [31:0] neighbor;
        int          choice;
        vertex   = vertices[2 + (2 * beat + lane) % 6];
        neighbor = 32'h0001_0000 * (2 + (2 * beat + lane) % 6) + 97 * $urandom_range(15);
        choice   = $urandom_range(2);
        lanes[lane] = stim.lane_op(choice == 0 ? OP_INSERT : (choice == 1 ? OP_DELETE : OP_PROBE), vertex, neighbor);
      end
      stim.send(lanes[0], lanes[1]);
    end
    drain("back-to-back traffic on one slice");

    // Hot vertex under rehash: the in-flight table fills and the stream stalls
    rsp_ready_percent = 100;
    vertex_hot = vertex_of(3'd4, 8'd40);
    for (int s = 0; s < 8; s++) begin
      if (s != 4) begin
        for (int k = 0; k < 4; k++) others.push_back(vertex_of(3'(s), 8'(140 + k)));
      end
    end
    stim.fill_same_hash(vertex_hot, 10'h2C3, 0, 16);
    drain("hot vertex fill");
    stim.insert(vertex_hot, neighbor_with_hash(10'h2C3, 16));
    for (int beat = 0; beat < 300; beat++) begin
      logic [127:0] hot_lane;
      case (beat % 4)
        0: hot_lane = stim.lane_op(OP_PROBE, vertex_hot, neighbor_with_hash(10'h2C3, beat % 17));
        1: hot_lane = stim.lane_op(OP_INSERT, vertex_hot, 32'h0002_0000 + beat);
        2: hot_lane = stim.lane_op(OP_PROBE, vertex_hot, 32'h0002_0000 + beat - 1);
        default: hot_lane = stim.lane_op(OP_DELETE, vertex_hot, 32'h0002_0000 + beat - 2);
      endcase
      stim.send(hot_lane, stim.lane_op(beat % 3 == 0 ? OP_PROBE : OP_INSERT, others[beat % others.size()],
                             32'(1 + (beat / others.size()) % 3)));
    end
    stall_cycles = 0;
    window_open  = 1'b1;
    wait_sent("hot vertex");
    window_open  = 1'b0;
    drain("hot vertex");
    expect_true(model.table_buckets(vertex_hot) == 1024, "hot vertex grows to 1,024 buckets");
    if (stall_cycles == 0) bench_fail("hot vertex under rehash: the stream never stalled");
    $display("FIGURE hot_vertex_stall_cycles %0d", stall_cycles);

    // Steady traffic on one slice while a rehash of 252 buckets runs, probes
    // in one slice and updates in another
    rehash_under_traffic(3'd5, 1'b0, "probes");
    rehash_under_traffic(3'd6, 1'b1, "updates");
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================
  task automatic run_config();
    logic [10:0] vertex_g;
    rsp_ready_percent = 85;
    wait_ready("start", 1000);

    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 6; j++) stim.insert(vertex_of(3'(s), 8'd70), 32'h0000_0100 * s + 11 * j);
      stim.insert(vertex_of(3'(s), 8'd71), 5);
      stim.insert(vertex_of(3'(s), 8'd71), 6);
    end
    drain("config setup");

    // CLEAR in lane 1 after traffic and an insert in lane 0, then traffic in the next beat
    stim.make_pool(16);
    stim.random_beats(20);
    stim.send(stim.lane_op(OP_INSERT, vertex_of(3'd0, 8'd72), 5), stim.lane_config(1'b1, REG_CONTROL, 32'h1));
    stim.send(stim.lane_op(OP_INSERT, vertex_of(3'd0, 8'd72), 5), stim.lane_op(OP_PROBE, vertex_of(3'd1, 8'd70), 32'h0000_0100));
    stim.random_beats(20);
    drain("CLEAR with traffic");

    // CLEAR in lane 0 and an insert in lane 1 of the same beat
    stim.send(stim.lane_config(1'b1, REG_CONTROL, 32'h1), stim.lane_op(OP_INSERT, vertex_of(3'd0, 8'd73), 9));
    stim.send(stim.lane_op(OP_PROBE, vertex_of(3'd0, 8'd73), 9), stim.lane_op(OP_PROBE, vertex_of(3'd0, 8'd72), 5));
    drain("insert after CLEAR");
    stim.probe(vertex_of(3'd0, 8'd73), 9);
    drain("insert after CLEAR survives");

    // STATUS and CONTROL without CLEAR
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    stim.send1(stim.lane_config(1'b1, REG_STATUS, 32'h1));
    stim.send1(stim.lane_config(1'b1, REG_STATUS, 32'h0));
    stim.send(stim.lane_config(1'b1, REG_CONTROL, 32'hFFFF_FFFE), stim.lane_op(OP_PROBE, vertex_of(3'd0, 8'd73), 9));
    stim.send(stim.lane_config(1'b0, REG_CONTROL, 32'h0), stim.lane_config(1'b0, REG_STATUS, 32'h0));
    stim.send(stim.lane_config(1'b0, 8'h42, 32'h0), stim.lane_op(OP_INSERT, vertex_of(3'd0, 8'd73), 10));
    drain("registers");

    // Barriers inside a random stream
    rsp_ready_percent = 60;
    for (int j = 0; j < 6; j++) begin
      stim.random_beats(15);
      stim.send(stim.random_lane(), stim.lane_config(1'b0, 8'($urandom_range(2)), 32'h0));
      stim.send(stim.lane_config(1'b0, REG_ID, 32'h0), stim.random_lane());
    end
    drain("barriers in traffic");

    // After CLEAR every run is free, so a vertex of slice 0 grows to
    // 1,024 buckets again although slice 0 held tables before.
    stim.send1(stim.lane_config(1'b1, REG_CONTROL, 32'h1));
    drain("CLEAR before growth");
    rsp_ready_percent = 100;
    vertex_g = vertex_of(3'd0, 8'd80);
    stim.fill_same_hash(vertex_g, 10'h1C7, 0, 17);
    stim.insert(vertex_g, neighbor_with_hash(10'h1C7 ^ 10'h200, 40));
    wait_sent("growth after CLEAR");
    expect_true(stim.last_status() == ST_ADDED && model.table_buckets(vertex_g) == 1024, "growth after CLEAR");
    drain("growth after CLEAR");
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================
  // The beat queued first is taken at the first edge with op_ready high again
  // Every set is empty afterwards, so each pool vertex is probed for a
  // neighbor that the traffic before the reset may have stored.
  task automatic first_access_after(input string what);
    logic [10:0] vertex;
    vertex = vertex_of(3'($urandom_range(7)), 8'($urandom_range(255, 240)));
    stim.send(stim.lane_op(OP_INSERT, vertex, 32'h0000_00AB), stim.lane_op(OP_PROBE, vertex, 32'h0000_00AB));
    wait_ready(what, 2000);
    stim.send(stim.lane_config(1'b0, REG_STATUS, 32'h0), stim.lane_op(OP_PROBE, vertex, 32'h0000_00AB));
    for (int k = 0; k < stim.pool_vertex.size(); k += 2) begin
      stim.send(stim.lane_op(OP_PROBE, stim.pool_vertex[k], stim.pool_neighbor(k, k % 12)),
                stim.lane_op(OP_PROBE, stim.pool_vertex[k + 1], stim.pool_neighbor(k + 1, k % 12)));
    end
    drain(what);
  endtask

  task automatic run_reset();
    stim.make_pool(32);
    rsp_ready_percent = 80;
    dma_mode = DMA_TOGGLE;
    wait_ready("start", 1000);

    // Core reset alone in mid-traffic, DMA running
    start_traffic(6);
    cycles(300);
    core_reset(CORE_RESET_MIN, 0.88);
    stop_traffic();
    first_access_after("core reset alone");

    // DMA reset alone in mid-traffic
    start_traffic(6);
    cycles(100);
    dma_reset(DMA_RESET_MIN, 0.9);
    cycles(100);
    dma_reset(DMA_RESET_MIN, 0.1);
    cycles(100);
    stop_traffic();
    drain("DMA reset alone");

    // Both at their minimum length together
    start_traffic(6);
    cycles(200);
    fork
      core_reset(CORE_RESET_MIN, 0.6);
      dma_reset(DMA_RESET_MIN, 0.2);
    join
    stop_traffic();
    first_access_after("both resets");

    // Random start states
    for (int round = 0; round < 3; round++) begin
      int kind;
      start_traffic($urandom_range(6, 1));
      rsp_ready_percent = $urandom_range(100, 30);
      dma_mode = $urandom_range(1) ? DMA_TOGGLE : DMA_RANDOM;
      cycles($urandom_range(400, 40));
      kind = $urandom_range(2);
      fork
        if (kind != 1) core_reset(CORE_RESET_MIN + $urandom_range(3), real'($urandom_range(95, 5)) / 100.0);
        if (kind != 0) dma_reset(DMA_RESET_MIN + $urandom_range(3), real'($urandom_range(95, 5)) / 100.0);
      join
      stop_traffic();
      if (kind != 1) begin
        first_access_after("reset from a random state");
      end else begin
        drain("DMA reset from a random state");
      end
    end

    // Core reset in each cycle of the pm_power_good synchronizer transitions
    rsp_ready_percent = 100;
    for (int offset = 0; offset < 4; offset++) begin
      start_traffic(4);
      cycles(30);
      power_fault();
      cycles(offset);
      core_reset(CORE_RESET_MIN, 0.5);
      stop_traffic();
      cycles(20);
      set_power_good(1'b1);
      cycles(offset);
      core_reset(CORE_RESET_MIN, 0.5);
      ready_hold_until = core_cycle + WAKE_TO_ON_MIN;
      first_access_after("core reset across pm_power_good");
    end
  endtask

  // ==========================================================================
  // Run: scan_reset
  // ==========================================================================
  // rst_core_n is low at a single edge, below the specification's minimum,
  // and scan_en at 1 keeps the clamps open. The top then leaves its one-cycle
  // core reset while the sequencer is still in OFF, so only the slice reset
  // of the response buffer drops a response that a slice sent at the first
  // edge of the reset. The run is kept out of the gate-level runs, where
  // scan_en at 1 shifts the chains.
  task automatic scan_core_pulse();
    @(posedge clk_core);
    #(period_ns * 0.3);
    scan_en = 1'b1;

    @(posedge clk_core);
    #(period_ns * 0.5);
    rst_core_n  = 1'b0;
    model.fault = 1'b0;
    loss_event();
    #(period_ns);
    rst_core_n = 1'b1;

    // The merge clears at the second edge from here, and rsp_valid must then
    // stay low until op_ready is back
    cycles(2);
    #(period_ns * 0.3);
    responses_lost   = 1'b1;
    ready_hold_until = core_cycle + WAKE_TO_ON_MIN;

    cycles(6);
    #(period_ns * 0.3);
    scan_en = 1'b0;
  endtask

  task automatic run_scan_reset();
    stim.make_pool(32);
    rsp_ready_percent = 100;
    wait_ready("start", 1000);

    // scan_en also opens the DMA stages' clock gates, so the DMA side sends
    // a beat in every cycle and its data never has to hold
    dma_mode = DMA_TOGGLE;
    cycles(10);

    for (int round = 0; round < 3; round++) begin
      start_traffic(8);
      cycles(40 + 13 * round);
      scan_core_pulse();
      stop_traffic();
      first_access_after("one-cycle core reset with scan_en at 1");
    end
  endtask

  // ==========================================================================
  // Run: power
  // ==========================================================================
  // Answers wait in the output register, the output skid register and the
  // slices' response buffers under rsp_ready at 0 when a power fault or a
  // core reset drops them. The sets are empty after the wake.
  task automatic held_responses_lost(input bit fault, input string what);
    logic [10:0] vertex   [24];
    logic [31:0] neighbor [24];

    for (int j = 0; j < 24; j++) begin
      vertex[j]   = vertex_of(3'(j % 8), 8'(150 + j / 8));
      neighbor[j] = 32'h0000_4000 + 7 * j;
    end

    // Beats held
    rsp_ready_percent = 0;
    for (int j = 0; j < 24; j++) begin
      stim.send(stim.lane_op(OP_INSERT, vertex[j], neighbor[j]), stim.lane_op(OP_PROBE, vertex[j], neighbor[j]));
    end
    wait_sent(what);
    cycles(40);
    expect_true(rsp_valid && board.outstanding() == 48, {what, ": every answer held"});

    // Loss and wake, rsp_ready at 0 until op_ready is back
    if (fault) begin
      power_fault();
      cycles(4);
      set_power_good(1'b1);
      ready_hold_until = core_cycle + WAKE_TO_ON_MIN;
    end else begin
      core_reset(CORE_RESET_MIN, 0.35);
    end
    wait_ready(what, 2000);
    rsp_ready_percent = 100;

    // New operations on the same vertices
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    for (int j = 0; j < 24; j++) begin
      stim.send(stim.lane_op(OP_PROBE, vertex[j], neighbor[j]), stim.lane_op(OP_INSERT, vertex[j], neighbor[j]));
    end
    stim.send1(stim.lane_config(1'b1, REG_STATUS, 32'h1));
    drain(what);
  endtask

  // A CFG_READ of ID waits in the barrier for answers held under rsp_ready
  // at 0 when the fault empties the top, so its CFG_ACK must never appear.
  // The first edge to sample pm_power_good low is set offset edges after
  // the read's transfer edge.
  task automatic barrier_lost_at_fault(input int offset, input string what);
    logic [10:0]  vertex [12];
    logic [127:0] read;
    op_lane_t     fields;
    longint       read_cycle;
    longint       now;

    for (int j = 0; j < 12; j++) vertex[j] = vertex_of(3'(j % 8), 8'(170 + j / 8));

    // Answers held ahead of the read
    rsp_ready_percent = 0;
    for (int j = 0; j < 12; j += 2) begin
      stim.send(stim.lane_op(OP_INSERT, vertex[j], 32'h0000_5000 + j),
                stim.lane_op(OP_PROBE, vertex[j + 1], 32'h0000_5000 + j));
    end
    read   = stim.lane_config(1'b0, REG_ID, 32'h0);
    fields = read;
    stim.send1(read);
    wait_sent(what);
    #(period_ns * 0.2);
    expect_true(board.pending.exists(fields.tag) && board.outstanding() == 13,
                {what, ": read waits behind 12 answers"});
    read_cycle = board.pending[fields.tag].cycle;
    now        = core_cycle;
    expect_true(read_cycle + offset >= now + 2, {what, ": fault offset reachable"});

    // Fault, and pm_power_good back 5 cycles later
    cycles(int'(read_cycle + offset - now - 2));
    power_fault();
    expect_true(responses_lost_from - 3 == read_cycle + offset, {what, ": fault sampled at the set edge"});
    expect_true(rsp_valid, {what, ": answers held at the fault"});
    cycles(4);
    set_power_good(1'b1);
    ready_hold_until = core_cycle + WAKE_TO_ON_MIN;
    wait_ready(what, 2000);
    rsp_ready_percent = 100;

    // FAULT set, and the vertices empty
    expect_true(model.fault, {what, ": model has FAULT set"});
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    for (int j = 0; j < 12; j += 2) begin
      stim.send(stim.lane_op(OP_PROBE, vertex[j], 32'h0000_5000 + j),
                stim.lane_op(OP_PROBE, vertex[j + 1], 32'h0000_5000 + j));
    end
    drain(what);
  endtask

  task automatic run_power();
    logic [10:0] vertex;
    stim.make_pool(32);
    rsp_ready_percent = 100;
    wait_ready("start", 1000);

    // Off request during a full-rate burst
    start_traffic(8);
    cycles(200);
    set_off_request(1'b1);
    wait_ready_off("off request in a burst", 3000);
    stop_traffic();
    regulator_cycle("power cycle");
    for (int k = 0; k < stim.pool_vertex.size(); k++) stim.probe(stim.pool_vertex[k], stim.pool_neighbor(k, 0));
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    drain("after the power cycle");

    // Power fault in traffic, then traffic, credits and STATUS
    start_traffic(8);
    cycles(150);
    power_fault();
    cycles(30);
    stop_traffic();
    set_power_good(1'b1);
    ready_hold_until = core_cycle + WAKE_TO_ON_MIN;
    wait_ready("power fault", 2000);
    for (int j = 0; j < 24; j++) begin
      stim.send(stim.lane_op(OP_INSERT, vertex_of(3'd0, 8'(10 + j)), 32'(j + 1)),
           stim.lane_op(OP_INSERT, vertex_of(3'd0, 8'(40 + j)), 32'(j + 1)));
    end
    stim.send(stim.lane_config(1'b0, REG_STATUS, 32'h0), stim.lane_op(OP_PROBE, vertex_of(3'd0, 8'd10), 1));
    stim.send1(stim.lane_config(1'b1, REG_STATUS, 32'h1));
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    drain("after the power fault");

    // Power fault and core reset with answers held in the top
    held_responses_lost(1'b1, "power fault with answers held");
    held_responses_lost(1'b0, "core reset with answers held");

    // Power fault with a CFG_READ in the barrier, before and after the slices go idle
    foreach (BARRIER_FAULT_OFFSETS[k]) begin
      barrier_lost_at_fault(BARRIER_FAULT_OFFSETS[k], $sformatf("power fault %0d edges after a waiting CFG_READ",
                                                               BARRIER_FAULT_OFFSETS[k]));
    end

    // pm_off_req falls during DRAIN, which a held response keeps open
    vertex = vertex_of(3'd0, 8'd90);
    for (int j = 0; j < 4; j++) stim.insert(vertex, 32'(100 + j));
    drain("drain setup");
    rsp_ready_percent = 0;
    start_traffic(4);
    cycles(40);
    set_off_request(1'b1);
    cycles(30);
    if (op_ready || pm_ready_off) bench_fail("DRAIN with a held response: op_ready or pm_ready_off high");
    set_off_request(1'b0);
    cycles(10);
    rsp_ready_percent = 100;
    cycles(100);
    stop_traffic();
    drain("off request withdrawn");
    for (int j = 0; j < 4; j++) stim.probe(vertex, 32'(100 + j));
    drain("sets kept after DRAIN");

    // Core reset during DRAIN: OFF with pm_ready_off while pm_off_req stays high
    rsp_ready_percent = 0;
    start_traffic(4);
    cycles(40);
    set_off_request(1'b1);
    cycles(30);
    stop_traffic();
    core_reset(CORE_RESET_MIN, 0.7);
    rsp_ready_percent = 100;
    wait_ready_off("core reset during DRAIN", 200);
    regulator_cycle("core reset during DRAIN");
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    stim.probe(vertex, 32'd100);
    drain("after core reset during DRAIN");

    // Power fault during DRAIN
    rsp_ready_percent = 0;
    start_traffic(4);
    cycles(40);
    set_off_request(1'b1);
    cycles(30);
    stop_traffic();
    power_fault();
    rsp_ready_percent = 100;
    wait_ready_off("power fault during DRAIN", 200);
    set_power_good(1'b1);
    cycles(10);
    set_off_request(1'b0);
    ready_hold_until = core_cycle + WAKE_TO_ON_MIN;
    wait_ready("power fault during DRAIN", 2000);
    stim.send1(stim.lane_config(1'b0, REG_STATUS, 32'h0));
    stim.send1(stim.lane_config(1'b1, REG_STATUS, 32'h1));
    stim.random_beats(40);
    drain("after power fault during DRAIN");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    logic [10:0]  busy [8];
    logic [127:0] triggers [8];
    bit           is_busy [logic [10:0]];
    logic [10:0]  walk [$];
    longint       window_start;
    real          rate;

    rsp_ready_percent = 100;
    dma_mode = DMA_TOGGLE;
    wait_ready("start", 1000);

    // One vertex per slice whose next insert rehashes until 1,024 buckets
    for (int s = 0; s < 8; s++) begin
      busy[s] = vertex_of(3'(s), 8'd200);
      is_busy[busy[s]] = 1'b1;
    end
    for (int j = 0; j < 16; j++) begin
      for (int s = 0; s < 8; s += 2) begin
        stim.send(stim.lane_op(OP_INSERT, busy[s], neighbor_with_hash(10'(37 * s + 5), j)),
             stim.lane_op(OP_INSERT, busy[s + 1], neighbor_with_hash(10'(37 * s + 42), j)));
      end
    end
    drain("workload setup");
    cycles(10);

    // Two operations on every cycle over distinct vertices
    for (int v = 0; v < VERTICES; v++) begin
      if (!is_busy.exists(11'(v))) walk.push_back(11'(v));
    end
    offer_enable = 1'b0;
    for (int s = 0; s < 8; s += 2) begin
      stim.send(stim.lane_op(OP_INSERT, busy[s], neighbor_with_hash(10'(37 * s + 5), 16)),
           stim.lane_op(OP_INSERT, busy[s + 1], neighbor_with_hash(10'(37 * s + 42), 16)));
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < walk.size(); k += 2) begin
        logic [127:0] lanes_out [2];
        for (int lane = 0; lane < 2; lane++) begin
          logic [10:0] vertex;
          vertex = walk[(k + lane) % walk.size()];
          case ((pass * 2 + lane + k / 2) % 4)
            0: lanes_out[lane] = stim.lane_op(OP_INSERT, vertex, 32'(vertex) * 3 + 1);
            1: lanes_out[lane] = stim.lane_op(pass == 0 ? OP_INSERT : OP_PROBE, vertex, 32'(vertex) * 3 + 2);
            2: lanes_out[lane] = stim.lane_op(pass == 0 ? OP_PROBE : OP_DELETE, vertex, 32'(vertex) * 3 + 1);
            default: lanes_out[lane] = stim.lane_op(OP_INSERT, vertex, 32'(vertex) * 3 + pass + 5);
          endcase
        end
        stim.send(lanes_out[0], lanes_out[1]);
      end
    end
    offer_enable = 1'b1;
    @(posedge clk_core);
    for (int s = 0; s < 8; s += 2) triggers[s] = stim.queue[s / 2][127:0];

    // The window runs from the last trigger until the first rehash chain ends
    cycles(12);
    window_cycles = 0;
    window_lanes  = 0;
    stall_cycles  = 0;
    window_open   = 1'b1;
    window_start  = core_cycle;
    while (stim.queue.size() > 0) begin
      bit chain_done;
      chain_done = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (board.rehashes_open(s) == 0) chain_done = 1'b1;
      end
      if (chain_done) break;
      @(posedge clk_core);
    end
    window_open = 1'b0;
    expect_true(window_cycles >= 500, $sformatf("workload window of %0d cycles", window_cycles));
    rate = real'(window_lanes) / real'(window_cycles);
    drain("workload");
    for (int s = 0; s < 8; s++) begin
      expect_true(model.table_buckets(busy[s]) == 1024, "every slice rehashed to 1,024 buckets");
    end
    if (dma_latency_min != dma_latency_max) bench_fail("DMA latency varies");
    $display("workload window: %0d cycles from cycle %0d, %0d lanes, %0d stall cycles", window_cycles,
             window_start, window_lanes, stall_cycles);
    $display("FIGURE ops_per_cycle %0.3f", rate);
    $display("FIGURE dma_latency_cycles %0d", dma_latency_max);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  task automatic measure(input logic [127:0] lane0, input logic [127:0] lane1, inout longint worst);
    op_lane_t fields [2];
    fields[0] = lane0;
    fields[1] = lane1;
    for (int lane = 0; lane < 2; lane++) begin
      if (fields[lane].opcode != OP_NOP) board.track[fields[lane].tag] = 1'b1;
    end
    stim.send(lane0, lane1);
    drain("latency probe");

    // Lane 1 waits a cycle behind lane 0 of its own slice
    for (int lane = 0; lane < 2; lane++) begin
      if (fields[lane].opcode != OP_NOP) begin
        int expected;
        expected = HIT_LATENCY;
        if (lane == 1 && fields[0].opcode != OP_NOP &&
            slice_of(fields[0].vertex[10:0]) == slice_of(fields[1].vertex[10:0])) expected++;
        if (!board.latency.exists(fields[lane].tag)) bench_fail("latency probe not measured");
        if (board.latency[fields[lane].tag] != expected) begin
          bench_fail($sformatf("probe of vertex %0d in lane %0d took %0d cycles, expected %0d", fields[lane].vertex,
                               lane, board.latency[fields[lane].tag], expected));
        end
        if (board.latency[fields[lane].tag] > worst) worst = board.latency[fields[lane].tag];
      end
    end
    cycles(6);
  endtask

  task automatic run_latency();
    logic [10:0] inline_vertex [8];
    logic [10:0] table_vertex  [8];
    longint      worst;

    rsp_ready_percent = 100;
    dma_mode = DMA_IDLE;
    wait_ready("start", 1000);
    for (int s = 0; s < 8; s++) begin
      inline_vertex[s] = vertex_of(3'(s), 8'd10);
      table_vertex[s]  = vertex_of(3'(s), 8'd11);
      for (int j = 0; j < 3; j++) stim.insert(inline_vertex[s], 32'(1000 + 7 * j));
      for (int j = 0; j < 7; j++) stim.insert(table_vertex[s], 32'(2000 + 11 * j));
    end
    drain("latency setup");
    cycles(20);

    worst = 0;
    for (int s = 0; s < 8; s++) begin
      measure(stim.lane_op(OP_PROBE, inline_vertex[s], 1007), stim.lane_nop(), worst);
      measure(stim.lane_op(OP_PROBE, table_vertex[s], 2022), stim.lane_nop(), worst);
      measure(stim.lane_nop(), stim.lane_op(OP_PROBE, inline_vertex[s], 1014), worst);
      measure(stim.lane_op(OP_PROBE, inline_vertex[s], 1000), stim.lane_op(OP_PROBE, table_vertex[s], 2066), worst);
      measure(stim.lane_op(OP_PROBE, table_vertex[s], 2000), stim.lane_op(OP_PROBE, inline_vertex[s], 1007), worst);
      measure(stim.lane_op(OP_PROBE, table_vertex[s], 2011), stim.lane_op(OP_PROBE, table_vertex[s], 2033), worst);
      measure(stim.lane_op(OP_PROBE, inline_vertex[s], 1014), stim.lane_op(OP_PROBE, inline_vertex[s], 1000), worst);
      measure(stim.lane_op(OP_PROBE, inline_vertex[s], 1007), stim.lane_op(OP_PROBE, table_vertex[(s + 1) % 8], 2044), worst);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // A probe held behind an insert of its vertex waits in the in-flight
    // table, so the probe of another vertex in lane 1 behind it issues in
    // the next cycle, exactly as late as lane 1 of any same-slice pair. The
    // insert finds its neighbor present and changes no set.
    for (int s = 0; s < 8; s++) begin
      logic [15:0] insert_tag;
      logic [15:0] behind_tag;
      op_lane_t    fields;
      stim.insert(inline_vertex[s], 1014);
      insert_tag = stim.last_tag();
      fields     = stim.lane_op(OP_PROBE, table_vertex[s], 2011);
      behind_tag = fields.tag;
      board.track[behind_tag] = 1'b1;
      stim.send(stim.lane_op(OP_PROBE, inline_vertex[s], 1000), fields);
      wait_sent("probe behind a held probe");
      expect_true(board.pending.exists(insert_tag) && board.pending.exists(behind_tag) &&
                  board.pending[behind_tag].cycle == board.pending[insert_tag].cycle + 1,
                  "insert and the held pair transferred in consecutive cycles");
      drain("probe behind a held probe");
      if (!board.latency.exists(behind_tag)) bench_fail("probe behind a held probe not measured");
      if (board.latency[behind_tag] != HIT_LATENCY + 1) begin
        bench_fail($sformatf("probe of vertex %0d behind a held probe took %0d cycles, expected %0d", table_vertex[s],
                             board.latency[behind_tag], HIT_LATENCY + 1));
      end
      cycles(6);
    end
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic run_random();
    stim.make_pool(48);
    wait_ready("start", 1000);
    for (int phase = 0; phase < 12; phase++) begin
      rsp_ready_percent = $urandom_range(100, 25);
      stim.random_beats($urandom_range(300, 100));
      if (phase == 6) stim.send(stim.lane_config(1'b1, REG_CONTROL, 32'h1), stim.random_lane());
      wait_sent("random traffic");
      cycles($urandom_range(30));
    end
    drain("random traffic");
    for (int s = 0; s < 8; s++) begin
      expect_true(board.rehashes_open(s) == 0, "random traffic left no rehash");
    end
  endtask

endmodule
