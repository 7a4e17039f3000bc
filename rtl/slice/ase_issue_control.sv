// ============================================================================
// ase_issue_control.sv
// Issue-slot arbitration between operations and the rehash
// ============================================================================

module ase_issue_control #(
  parameter int RESPONSE_DEPTH = 8,
  parameter int WAIT_LIMIT     = 8
) (
  input  logic clk,
  input  logic reset,

  // Candidates
  input  logic head_valid,
  input  logic head_blocked,
  input  logic head_update,
  input  logic table_full,
  input  logic ready_valid,
  input  logic ready_update,
  input  logic sweep_active,

  // Rehash steps
  input  logic group_pending,
  input  logic final_pending,

  // Responses
  input  logic response_sent,
  input  logic response_dropped,

  // Decisions
  output logic issue_ready,
  output logic issue_head,
  output logic allocate,
  output logic allocate_waiting,
  output logic group_take,
  output logic final_take,

  output logic idle
);

  localparam int PENDING_BITS = $clog2(RESPONSE_DEPTH + 1);
  localparam int WAIT_BITS    = $clog2(WAIT_LIMIT + 1);

  // Bit d is the slot d cycles ahead of the one being decided
  logic [3:0]              reserved;
  logic [WAIT_BITS-1:0]    wait_count;
  logic [PENDING_BITS-1:0] responses_pending;

  logic slot_free;
  logic hold;
  logic response_room;
  logic slot_open;
  logic issue;
  logic issue_update;

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------
  // The last rehash step writes the directory in the slot that it takes. It
  // is decided from registers alone and goes ahead of every operation.
  assign slot_free     = ~reserved[0];
  assign final_take    = final_pending & slot_free & ~sweep_active;
  assign hold          = group_pending & (wait_count == WAIT_BITS'(WAIT_LIMIT));
  assign response_room = (responses_pending < PENDING_BITS'(RESPONSE_DEPTH));
  assign slot_open     = slot_free & ~final_take & ~hold & response_room & ~sweep_active;

  assign issue_ready      = ready_valid & slot_open;
  assign issue_head       = head_valid & ~head_blocked & ~table_full & ~ready_valid & slot_open;
  assign allocate_waiting = head_valid & head_blocked & ~table_full & ~sweep_active;
  assign allocate         = issue_head | allocate_waiting;
  assign issue            = issue_ready | issue_head;
  assign issue_update     = issue_ready ? ready_update : head_update;

  // A group reads the banks one edge after its slot and writes them three and
  // four edges after it. Its rows wait in the window registers of stage 3,
  // which an operation issued in the next slot would load, and the group
  // takes that slot too.
  assign group_take = group_pending & ~|reserved & ~issue & ~final_take & ~sweep_active;

  assign idle = (responses_pending == '0);

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------
  // An update writes the directory four slots after its issue and its bank
  // row one edge later, which takes exactly the resources of that slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 4'b0000;
    end else begin
      reserved[0] <= reserved[1] | group_take;
      reserved[1] <= reserved[2] | group_take;
      reserved[2] <= reserved[3] | group_take;
      reserved[3] <= issue & issue_update;
    end
  end

  // --------------------------------------------------------------------------
  // Rehash wait
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || !group_pending || group_take) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_BITS'(WAIT_LIMIT)) begin
      wait_count <= wait_count + WAIT_BITS'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Response reservation
  // --------------------------------------------------------------------------
  // Every issued operation holds a place in the response queue until its
  // response leaves, which keeps the pipeline free of stalls.
  always_ff @(posedge clk) begin
    if (reset) begin
      responses_pending <= '0;
    end else begin
      responses_pending <= responses_pending + PENDING_BITS'(issue)
                         - PENDING_BITS'(response_sent) - PENDING_BITS'(response_dropped);
    end
  end

endmodule
