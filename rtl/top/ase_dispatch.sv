// ============================================================================
// ase_dispatch.sv
// Lane issue, slice credits and outstanding counts
// ============================================================================

module ase_dispatch
  import ase_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   slice_reset,
  input  logic                   run,
  input  logic                   next_run,

  input  logic [1:0]             lane_pending,
  input  logic [1:0]             lane_config,
  output logic [1:0]             lane_done,

  input  logic [1:0]             next_pending,
  input  logic [1:0]             next_dispatch,
  input  logic [1:0]             next_error,
  input  logic [1:0][7:0]        next_slice,
  input  logic                   next_same_slice,

  input  logic                   config_done,
  output logic                   config_head,
  output logic                   config_lane,

  input  logic                   next_local_room,
  output logic [1:0]             error_push,

  output logic [SLICES-1:0][1:0] disp_valid,
  input  logic [SLICES-1:0]      disp_credit,
  input  logic [SLICES-1:0]      ctl_ready,
  input  logic [SLICES-1:0]      ctl_idle,
  input  logic [SLICES-1:0]      response_arrived,

  output logic                   slices_ready,
  output logic                   slices_quiet
);

  localparam int CREDIT_BITS      = 4;
  localparam int OUTSTANDING_BITS = 7;

  localparam logic [CREDIT_BITS-1:0] CREDITS = CREDIT_BITS'(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Slice status registers
  // --------------------------------------------------------------------------
  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] idle_q;
  logic [SLICES-1:0] credit_return_q;

  // Loaded straight from the clamps. All three have a reset, and an unknown
  // output of a waking slice never reaches the credit or drain logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '0;
      idle_q  <= '0;
    end else begin
      ready_q <= ctl_ready;
      idle_q  <= ctl_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || slice_reset) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= disp_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and outstanding operations per slice
  // --------------------------------------------------------------------------
  logic [SLICES-1:0] next_credit_one;
  logic [SLICES-1:0] next_credit_two;
  logic [SLICES-1:0] outstanding_zero_q;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
    logic [CREDIT_BITS-1:0]      credit;
    logic [CREDIT_BITS-1:0]      credit_next;
    logic [OUTSTANDING_BITS-1:0] outstanding;
    logic [OUTSTANDING_BITS-1:0] outstanding_next;
    logic [1:0]                  used;
    logic                        zero_q;

    assign used             = {1'b0, disp_valid[slice][0]} + {1'b0, disp_valid[slice][1]};
    assign outstanding_next = outstanding + OUTSTANDING_BITS'(used)
                            - OUTSTANDING_BITS'(response_arrived[slice]);

    // Every slice reset returns the slice to a full set of credits and no
    // outstanding operations, matching the empty queues of the slice.
    always_comb begin
      if (reset || slice_reset) begin
        credit_next = CREDITS;
      end else begin
        credit_next = credit - CREDIT_BITS'(used) + CREDIT_BITS'(credit_return_q[slice]);
      end
    end

    always_ff @(posedge clk) begin
      credit <= credit_next;
    end

    always_ff @(posedge clk) begin
      if (reset || slice_reset) begin
        outstanding <= '0;
        zero_q      <= 1'b1;
      end else begin
        outstanding <= outstanding_next;
        zero_q      <= (outstanding_next == '0);
      end
    end

    assign next_credit_one[slice]    = (credit_next >= CREDIT_BITS'(1));
    assign next_credit_two[slice]    = (credit_next >= CREDIT_BITS'(2));
    assign outstanding_zero_q[slice] = zero_q;
  end

  // --------------------------------------------------------------------------
  // Issue decision for the next cycle
  // --------------------------------------------------------------------------
  // The credit check runs a cycle early on the next contents of the input
  // register, so the lane enables leave the top from flops through one gate.
  // It uses ctl_ready a cycle late. That is safe, because ctl_ready falls
  // only in a CLEAR sweep, while the barrier holds every lane, or in a slice
  // reset, while run is low.
  logic [SLICES-1:0] next_available_one;
  logic [SLICES-1:0] next_available_two;
  logic [SLICES-1:0] next_lane1_credit;
  logic              next_pair;
  logic              next_lane0_ready;
  logic              next_lane1_ready;
  logic [SLICES-1:0] next_grant0;
  logic [SLICES-1:0] next_grant1;
  logic [1:0]        next_go_error;

  assign next_available_one = next_credit_one & ready_q;
  assign next_available_two = next_credit_two & ready_q;

  // Lane 1 needs two credits when lane 0 takes one from the same slice
  assign next_pair         = next_pending[0] && next_dispatch[0] && next_same_slice;
  assign next_lane1_credit = next_pair ? next_available_two : next_available_one;

  assign next_lane0_ready = next_run && next_pending[0] && next_dispatch[0];
  assign next_lane1_ready = next_run && next_pending[1] && next_dispatch[1];
  assign next_grant0      = {SLICES{next_lane0_ready}} & next_slice[0] & next_available_one;
  assign next_grant1      = {SLICES{next_lane1_ready}} & next_slice[1] & next_lane1_credit;
  assign next_go_error[0] = next_run && next_pending[0] && next_error[0] && next_local_room;
  assign next_go_error[1] = next_run && next_pending[1] && next_error[1] && next_local_room;

  logic [SLICES-1:0] grant0_q;
  logic [SLICES-1:0] grant1_q;
  logic              go_dispatch0_q;
  logic [1:0]        go_error_q;
  logic              lane1_order_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant0_q       <= '0;
      grant1_q       <= '0;
      go_dispatch0_q <= 1'b0;
      go_error_q     <= '0;
      lane1_order_q  <= 1'b0;
    end else begin
      grant0_q       <= next_grant0;
      grant1_q       <= next_grant1;
      go_dispatch0_q <= (next_grant0 != '0);
      go_error_q     <= next_go_error;
      lane1_order_q  <= !next_pending[0] || (next_grant0 != '0) || next_go_error[0];
    end
  end

  // --------------------------------------------------------------------------
  // Lane enables and completion
  // --------------------------------------------------------------------------
  logic [1:0] go_dispatch;
  logic [1:0] go_error;
  logic [1:0] go_config;

  // Lane 1 never passes lane 0. The local queue takes one response a cycle,
  // so two error lanes of one beat leave in consecutive cycles.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_enable
    assign disp_valid[slice][0] = grant0_q[slice];
    assign disp_valid[slice][1] = grant1_q[slice] && lane1_order_q;
  end

  assign go_dispatch[0] = go_dispatch0_q;
  assign go_dispatch[1] = (grant1_q != '0) && lane1_order_q;
  assign go_error[0]    = go_error_q[0];
  assign go_error[1]    = go_error_q[1] && lane1_order_q && !go_error_q[0];
  assign go_config[0]   = config_done && lane_pending[0] && lane_config[0];
  assign go_config[1]   = config_done && !lane_pending[0] && lane_pending[1] && lane_config[1];

  assign lane_done  = go_dispatch | go_error | go_config;
  assign error_push = go_error;

  // Barrier head
  assign config_head = run && ((lane_pending[0] && lane_config[0])
                            || (!lane_pending[0] && lane_pending[1] && lane_config[1]));
  assign config_lane = !lane_pending[0];

  // --------------------------------------------------------------------------
  // Summary for the barrier and the power sequencer
  // --------------------------------------------------------------------------
  assign slices_ready = (ready_q == '1);
  assign slices_quiet = (idle_q == '1) && (outstanding_zero_q == '1);

endmodule
