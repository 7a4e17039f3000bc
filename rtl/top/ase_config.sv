// ============================================================================
// ase_config.sv
// Configuration registers and barrier control
// ============================================================================

module ase_config
  import ase_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        fault_set,

  input  logic        config_head,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic        config_data_bit,
  input  logic [15:0] config_tag,
  output logic        config_done,

  input  logic        slices_quiet,
  input  logic        buffers_empty,
  input  logic        slices_ready,
  input  logic        local_room,
  input  logic        local_empty,

  output logic        ack_push,
  output rsp_lane_t   ack_lane,
  output logic        ctl_clear
);

  // The top's copy of ctl_ready can fall as late as three edges after
  // ctl_clear is set. The sweep wait ignores it for the first cycles.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    BARRIER_IDLE,
    BARRIER_WAIT,
    BARRIER_SWEEP,
    BARRIER_RETIRE
  } barrier_state_t;

  barrier_state_t state;
  logic           fault;
  logic [2:0]     settle_count;
  logic           settled;
  logic           older_answered;
  logic           clear_request;
  logic           status_clear;
  logic           fault_after;
  logic [31:0]    register_value;

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------
  assign clear_request = config_write && (config_address == REG_CONTROL) && config_data_bit;
  assign status_clear  = config_write && (config_address == REG_STATUS) && config_data_bit;
  assign fault_after   = fault && !status_clear;

  always_comb begin
    case (config_address)
      REG_ID:     register_value = ID_VALUE;
      REG_STATUS: register_value = {31'b0, fault_after};
      default:    register_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Barrier sequence
  // --------------------------------------------------------------------------
  assign older_answered = slices_quiet && buffers_empty;
  assign settled        = (settle_count == 3'(SETTLE_CYCLES));

  always_comb begin
    ack_push = 1'b0;
    case (state)
      BARRIER_WAIT:  ack_push = older_answered && local_room && !clear_request;
      BARRIER_SWEEP: ack_push = settled && slices_ready && local_room;
      default:       ack_push = 1'b0;
    endcase
  end

  assign config_done = (state == BARRIER_RETIRE) && local_empty;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state        <= BARRIER_IDLE;
      settle_count <= '0;
      ctl_clear    <= 1'b0;
    end else begin
      ctl_clear <= 1'b0;
      case (state)
        BARRIER_IDLE: begin
          if (config_head) begin
            state <= BARRIER_WAIT;
          end
        end
        BARRIER_WAIT: begin
          if (older_answered && clear_request) begin
            state        <= BARRIER_SWEEP;
            settle_count <= '0;
            ctl_clear    <= 1'b1;
          end else if (ack_push) begin
            state <= BARRIER_RETIRE;
          end
        end
        BARRIER_SWEEP: begin
          if (!settled) begin
            settle_count <= settle_count + 3'd1;
          end
          if (ack_push) begin
            state <= BARRIER_RETIRE;
          end
        end
        BARRIER_RETIRE: begin
          if (config_done) begin
            state <= BARRIER_IDLE;
          end
        end
        default: begin
          state <= BARRIER_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge lane
  // --------------------------------------------------------------------------
  always_comb begin
    ack_lane        = '0;
    ack_lane.status = ST_CFG_ACK;
    ack_lane.tag    = config_tag;
    ack_lane.vertex = {24'b0, config_address};
    ack_lane.data   = register_value;
  end

  // --------------------------------------------------------------------------
  // STATUS register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      fault <= 1'b0;
    end else if (fault_set) begin
      fault <= 1'b1;
    end else if (ack_push && status_clear) begin
      fault <= 1'b0;
    end
  end

endmodule
