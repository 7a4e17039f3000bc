// ============================================================================
// ase_response_queue.sv
// Response queue and the response credits
// ============================================================================

module ase_response_queue
  import ase_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       push,
  input  slice_rsp_t push_data,
  input  logic       credit_return,

  output logic       send,
  output slice_rsp_t send_data,
  output logic       empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS   = $clog2(DEPTH + 1);

  slice_rsp_t              entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [OCCUPANCY_BITS-1:0]   count;
  logic [2:0]              credits;

  logic stored;
  logic can_send;
  logic pop;
  logic store;

  // --------------------------------------------------------------------------
  // Send
  // --------------------------------------------------------------------------
  assign stored    = (count != '0);
  assign can_send  = (credits != 3'd0);
  assign send      = can_send & (stored | push);
  assign send_data = stored ? entry[read_pointer] : push_data;
  assign pop       = can_send & stored;
  assign store     = push & ~(can_send & ~stored);
  assign empty     = ~stored;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(store);
      count         <= count + OCCUPANCY_BITS'(store) - OCCUPANCY_BITS'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Credits for the top's response buffer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(RSP_BUF_DEPTH);
    end else begin
      credits <= credits - 3'(send) + 3'(credit_return);
    end
  end

endmodule
