// ============================================================================
// ase_hazard_tracker.sv
// In-flight table, hazard check and wake-up of held operations
// ============================================================================

module ase_hazard_tracker
  import ase_pkg::*;
#(
  parameter int IN_FLIGHT  = 16,
  parameter int ENTRY_BITS = $clog2(IN_FLIGHT)
) (
  input  logic                  clk,
  input  logic                  reset,

  // Head of the ingress queue
  input  disp_lane_t            head,
  output logic                  head_blocked,
  output logic                  full,
  output logic [ENTRY_BITS-1:0] free_entry,
  input  logic                  allocate,
  input  logic                  allocate_waiting,

  // Woken operations
  output logic                  ready_valid,
  output logic [ENTRY_BITS-1:0] ready_entry,
  output disp_lane_t            ready_op,
  input  logic                  ready_issue,
  input  logic                  rerun_request,
  input  logic [ENTRY_BITS-1:0] rerun_entry,

  // Retirement
  input  logic                  retire_response,
  input  logic [ENTRY_BITS-1:0] retire_response_entry,
  input  logic                  retire_write,
  input  logic [ENTRY_BITS-1:0] retire_write_entry,

  // Rehash of the entry's vertex
  input  logic                  rehash_start,
  input  logic                  rehash_defer,
  input  logic [ENTRY_BITS-1:0] rehash_start_entry,
  input  logic                  rehash_done,
  input  logic                  rehash_released,

  output logic                  empty
);

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    READY   = 2'd1,
    ISSUED  = 2'd2,
    REHASH  = 2'd3
  } entry_state_t;

  logic [IN_FLIGHT-1:0]  valid;
  logic [IN_FLIGHT-1:0]  tail;
  entry_state_t          state       [IN_FLIGHT];
  logic [ENTRY_BITS-1:0] predecessor [IN_FLIGHT];
  disp_lane_t            op          [IN_FLIGHT];

  logic [IN_FLIGHT-1:0]  same_vertex;
  logic [IN_FLIGHT-1:0]  releasing;
  logic [IN_FLIGHT-1:0]  ready;
  logic [IN_FLIGHT-1:0]  tail_hit;
  logic [ENTRY_BITS-1:0] head_predecessor;
  logic                  free_found;
  logic                  ready_found;
  logic [ENTRY_BITS-1:0] first_ready;

  // --------------------------------------------------------------------------
  // Hazard check of the head
  // --------------------------------------------------------------------------
  // An entry releases the operations behind it once it has retired. An
  // issued probe releases them at once, because probes never wait for probes.
  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      same_vertex[e] = valid[e] && (op[e].index == head.index);
      releasing[e]   = !valid[e] || (state[e] == ISSUED && op[e].opcode == OP_PROBE[1:0]);
      ready[e]       = valid[e] && (state[e] == READY);
    end
  end

  assign head_blocked = |(same_vertex & ~releasing);
  assign tail_hit     = same_vertex & tail;

  // Youngest entry of the vertex
  always_comb begin
    head_predecessor = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      if (tail_hit[e]) begin
        head_predecessor = head_predecessor | ENTRY_BITS'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry selection
  // --------------------------------------------------------------------------
  ase_find_first #(
    .WIDTH      (IN_FLIGHT),
    .INDEX_BITS (ENTRY_BITS)
  ) u_free (
    .bits  (~valid),
    .found (free_found),
    .index (free_entry)
  );

  ase_find_first #(
    .WIDTH      (IN_FLIGHT),
    .INDEX_BITS (ENTRY_BITS)
  ) u_ready (
    .bits  (ready),
    .found (ready_found),
    .index (first_ready)
  );

  assign full        = ~free_found;
  assign empty       = ~|valid;
  assign ready_valid = ready_found;
  assign ready_entry = rerun_request ? rerun_entry : first_ready;
  assign ready_op    = op[ready_entry];

  // --------------------------------------------------------------------------
  // Entry control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      tail  <= '0;
    end else begin
      for (int e = 0; e < IN_FLIGHT; e++) begin
        if (allocate && tail_hit[e]) begin
          tail[e] <= 1'b0;
        end
        if ((retire_response && ENTRY_BITS'(e) == retire_response_entry) ||
            (retire_write && ENTRY_BITS'(e) == retire_write_entry)) begin
          valid[e] <= 1'b0;
          tail[e]  <= 1'b0;
        end
        if (allocate && ENTRY_BITS'(e) == free_entry) begin
          valid[e] <= 1'b1;
          tail[e]  <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry state and payload
  // --------------------------------------------------------------------------
  // A free entry takes the head in every cycle, allocated or not, which
  // keeps the late allocate decision off these registers. Only valid needs it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      if (valid[e] && state[e] == WAITING && releasing[predecessor[e]]) begin
        state[e] <= READY;
      end
      if (ready_issue && ENTRY_BITS'(e) == ready_entry) begin
        state[e] <= ISSUED;
      end
      if ((rehash_start || rehash_defer) && ENTRY_BITS'(e) == rehash_start_entry) begin
        state[e] <= REHASH;
      end
      if (rehash_done && ENTRY_BITS'(e) == rerun_entry) begin
        state[e] <= READY;
      end

      // Inserts that waited for the engine run again once it is free. The
      // owner has left REHASH by then, because its rerun has issued.
      if (rehash_released && valid[e] && state[e] == REHASH) begin
        state[e] <= READY;
      end
      if (!valid[e] && ENTRY_BITS'(e) == free_entry) begin
        state[e]       <= allocate_waiting ? WAITING : ISSUED;
        predecessor[e] <= head_predecessor;
        op[e]          <= head;
      end
    end
  end

endmodule
