// ============================================================================
// ase_local_queue.sv
// Queue of responses answered by the top
// ============================================================================

module ase_local_queue
  import ase_pkg::*;
(
  input  logic      clk,
  input  logic      reset,

  input  logic      push,
  input  rsp_lane_t push_lane,
  output logic      room,
  output logic      next_room,

  input  logic      pop,
  output logic      head_valid,
  output rsp_lane_t head_lane,
  output logic      empty
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = 2;

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] vertex;
    logic [15:0] tag;
    logic [3:0]  status;
  } entry_t;

  entry_t                  entry [DEPTH];
  entry_t                  head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    unused_reserved;

  assign unused_reserved = ^{push_lane.reserved_high, push_lane.reserved_low};

  // --------------------------------------------------------------------------
  // Pointers, count and room
  // --------------------------------------------------------------------------
  assign count_next = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);

  // Room for the cycle ahead, leaving out this cycle's pop so that the
  // merge stays off the issue path
  assign next_room = ((count + (POINTER_BITS + 1)'(push)) != (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      count         <= count_next;
      room          <= (count_next != (POINTER_BITS + 1)'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer].data   <= push_lane.data;
      entry[write_pointer].vertex <= push_lane.vertex;
      entry[write_pointer].tag    <= push_lane.tag;
      entry[write_pointer].status <= push_lane.status;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head       = entry[read_pointer];
  assign head_valid = (count != '0);
  assign empty      = (count == '0);

  always_comb begin
    head_lane        = '0;
    head_lane.data   = head.data;
    head_lane.vertex = head.vertex;
    head_lane.tag    = head.tag;
    head_lane.status = head.status;
  end

endmodule
