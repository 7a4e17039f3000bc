// ============================================================================
// ase_ingress_queue.sv
// Eight-entry ingress queue with an empty-queue bypass
// ============================================================================

module ase_ingress_queue
  import ase_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [1:0] lane_valid,
  input  disp_lane_t lane0,
  input  disp_lane_t lane1,

  output logic       head_valid,
  output disp_lane_t head,
  input  logic       pop,

  output logic       empty
);

  localparam int DEPTH = QUEUE_DEPTH;

  disp_lane_t entry     [DEPTH];
  disp_lane_t after_pop [DEPTH];
  logic [3:0] count;

  logic       stored;
  logic       pop_stored;
  logic       pop_lane;
  logic [3:0] kept;
  disp_lane_t first_lane;
  disp_lane_t incoming_first;
  logic [3:0] incoming_count;

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // An operation in the input register is the head while the queue is
  // empty, which lets it issue in the cycle after the slice captured it.
  assign stored     = (count != 4'd0);
  assign first_lane = lane_valid[0] ? lane0 : lane1;
  assign head_valid = stored | (|lane_valid);
  assign head       = stored ? entry[0] : first_lane;
  assign empty      = ~head_valid;

  // --------------------------------------------------------------------------
  // Next contents
  // --------------------------------------------------------------------------
  assign pop_stored     = pop & stored;
  assign pop_lane       = pop & ~stored;
  assign kept           = count - {3'b000, pop_stored};
  assign incoming_first = pop_lane ? lane1 : first_lane;
  assign incoming_count = {3'b000, lane_valid[0]} + {3'b000, lane_valid[1]} - {3'b000, pop_lane};

  for (genvar position = 0; position < DEPTH; position++) begin : g_shift
    if (position < DEPTH - 1) begin : g_inner
      assign after_pop[position] = pop_stored ? entry[position+1] : entry[position];
    end else begin : g_last
      assign after_pop[position] = entry[position];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (4'(position) < kept) begin
        entry[position] <= after_pop[position];
      end else if (4'(position) == kept) begin
        entry[position] <= incoming_first;
      end else begin
        entry[position] <= lane1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= kept + incoming_count;
    end
  end

endmodule
