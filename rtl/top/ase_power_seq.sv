// ============================================================================
// ase_power_seq.sv
// Slice power sequencer
// ============================================================================

module ase_power_seq (
  input  logic clk,
  input  logic reset,

  input  logic off_request,
  input  logic power_good,
  input  logic drained,
  input  logic slices_ready,

  output logic accept_next,
  output logic next_run,
  output logic run,
  output logic isolate,
  output logic slice_reset_n,
  output logic clock_enable,
  output logic ready_off,
  output logic fault_set
);

  localparam int WAKE_CYCLES = 16;

  typedef enum logic [2:0] {
    POWER_ON,
    POWER_DRAIN,
    POWER_OFF,
    POWER_WAKE,
    POWER_RELEASE,
    POWER_INIT
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic [3:0]   wake_count;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  assign fault_set = !power_good && (state != POWER_OFF);

  always_comb begin
    state_next = state;
    case (state)
      POWER_ON: begin
        if (off_request) begin
          state_next = POWER_DRAIN;
        end
      end
      POWER_DRAIN: begin
        if (!off_request) begin
          state_next = POWER_ON;
        end else if (drained) begin
          state_next = POWER_OFF;
        end
      end
      POWER_OFF: begin
        if (!off_request && power_good) begin
          state_next = POWER_WAKE;
        end
      end
      POWER_WAKE: begin
        if (wake_count == 4'(WAKE_CYCLES - 1)) begin
          state_next = POWER_RELEASE;
        end
      end
      POWER_RELEASE: begin
        state_next = POWER_INIT;
      end
      POWER_INIT: begin
        if (slices_ready) begin
          state_next = POWER_ON;
        end
      end
      default: begin
        state_next = POWER_OFF;
      end
    endcase
    if (fault_set) begin
      state_next = POWER_OFF;
    end
  end

  assign accept_next = (state_next == POWER_ON);
  assign next_run    = !reset && ((state_next == POWER_ON) || (state_next == POWER_DRAIN));

  // --------------------------------------------------------------------------
  // State and decoded controls
  // --------------------------------------------------------------------------
  // The controls are decoded from the next state into their own flops. The
  // clamps, the slice reset and the clock gate enable are then glitch free
  // and switch at the edge that changes the state.
  //
  // A core reset holds the sequencer in OFF, and pm_ready_off keeps following
  // the synchronized request while the reset is asserted.
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= POWER_OFF;
      wake_count    <= '0;
      run           <= 1'b0;
      isolate       <= 1'b1;
      slice_reset_n <= 1'b0;
      clock_enable  <= 1'b0;
      ready_off     <= off_request;
    end else begin
      state         <= state_next;
      wake_count    <= (state == POWER_WAKE) ? wake_count + 4'd1 : 4'd0;
      run           <= next_run;
      isolate       <= (state_next == POWER_OFF) || (state_next == POWER_WAKE);
      slice_reset_n <= (state_next == POWER_INIT) || (state_next == POWER_ON) || (state_next == POWER_DRAIN);
      clock_enable  <= (state_next != POWER_OFF);
      ready_off     <= (state_next == POWER_OFF) && off_request;
    end
  end

endmodule
