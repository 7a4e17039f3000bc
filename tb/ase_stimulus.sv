// ============================================================================
// ase_stimulus.sv
// Operation beats and traffic pools for the testbench
// ============================================================================

package ase_stimulus_pkg;

  import ase_pkg::*;
  import ase_ref_model_pkg::*;
  import ase_scoreboard_pkg::*;

  class ase_stimulus;

    ase_scoreboard board;

    logic [255:0]  queue [$];
    logic [15:0]   tag_counter;
    logic [127:0]  last_lane;

    logic [10:0]   pool_vertex   [$];
    int            pool_universe [$];

    function new(ase_scoreboard board_handle);
      board       = board_handle;
      tag_counter = 16'h0100;
      last_lane   = '0;
      queue.delete();
      pool_vertex.delete();
      pool_universe.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    function logic [511:0] random_wide();
      logic [511:0] value;
      for (int j = 0; j < 16; j++) value[32 * j +: 32] = $urandom();
      return value;
    endfunction

    function logic [15:0] new_tag();
      do begin
        tag_counter++;
      end while (board.pending.exists(tag_counter));
      return tag_counter;
    endfunction

    function logic [127:0] lane_op(input logic [3:0] opcode, input logic [10:0] vertex, input logic [31:0] neighbor);
      return make_lane(opcode, new_tag(), {21'b0, vertex}, neighbor, $urandom());
    endfunction

    function logic [127:0] lane_raw(input logic [3:0] opcode, input logic [31:0] vertex, input logic [31:0] neighbor);
      return make_lane(opcode, new_tag(), vertex, neighbor, $urandom());
    endfunction

    function logic [127:0] lane_config(input bit write, input logic [7:0] address, input logic [31:0] data);
      return make_lane(write ? OP_CFG_WRITE : OP_CFG_READ, new_tag(), $urandom_range(2047), {24'b0, address}, data);
    endfunction

    // A NOP lane carries junk in its other fields, which must be ignored
    function logic [127:0] lane_nop();
      logic [511:0] junk;
      junk      = random_wide();
      junk[3:0] = OP_NOP;
      return junk[127:0];
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------
    function void send(input logic [127:0] lane0, input logic [127:0] lane1);
      queue.push_back({lane1, lane0});
      last_lane = (lane1[3:0] != OP_NOP) ? lane1 : lane0;
    endfunction

    function void send1(input logic [127:0] lane0);
      send(lane0, lane_nop());
    endfunction

    function void insert(input logic [10:0] vertex, input logic [31:0] neighbor);
      send1(lane_op(OP_INSERT, vertex, neighbor));
    endfunction

    function void delete(input logic [10:0] vertex, input logic [31:0] neighbor);
      send1(lane_op(OP_DELETE, vertex, neighbor));
    endfunction

    function void probe(input logic [10:0] vertex, input logic [31:0] neighbor);
      send1(lane_op(OP_PROBE, vertex, neighbor));
    endfunction

    function void fill_same_hash(input logic [10:0] vertex, input logic [9:0] hash, input int first, input int count);
      for (int j = first; j < first + count; j++) insert(vertex, neighbor_with_hash(hash, j));
    endfunction

    // Status the model gave the last lane queued, once it has been transferred
    function logic [3:0] last_status();
      op_lane_t lane;
      lane = last_lane;
      if (!board.pending.exists(lane.tag)) return ST_NONE;
      return board.pending[lane.tag].expected.status;
    endfunction

    function logic [15:0] last_tag();
      op_lane_t lane;
      lane = last_lane;
      return lane.tag;
    endfunction

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------
    // Small neighbor sets, so that no table ever needs a rehash, and one
    // grower in slice 0 whose table stays below 128 buckets
    function void make_pool(input int count);
      pool_vertex.delete();
      pool_universe.delete();
      pool_vertex.push_back(vertex_of(3'd0, 8'd200));
      pool_universe.push_back(40);
      for (int k = 1; k < count; k++) begin
        pool_vertex.push_back(vertex_of(3'(k % 8), 8'(100 + k)));
        pool_universe.push_back(12);
      end
    endfunction

    // The grower's neighbors have distinct hashes below 64, so its table
    // stops growing at 64 buckets whatever run it was given.
    function logic [31:0] pool_neighbor(input int slot, input int j);
      if (pool_universe[slot] > 16) return neighbor_with_hash(10'((j * 5) & 63), 4096 + 64 * slot + j);
      return {4'h1, 5'(slot), 7'(j), 5'(j * 3), 11'(pool_vertex[slot])};
    endfunction

    function logic [127:0] random_lane();
      int slot;
      int choice;
      int j;
      slot   = $urandom_range(pool_vertex.size() - 1);
      j      = $urandom_range(pool_universe[slot] - 1);
      choice = $urandom_range(999);
      if (choice < 400) return lane_op(OP_INSERT, pool_vertex[slot], pool_neighbor(slot, j));
      if (choice < 620) return lane_op(OP_DELETE, pool_vertex[slot], pool_neighbor(slot, j));
      if (choice < 900) return lane_op(OP_PROBE, pool_vertex[slot], pool_neighbor(slot, j));
      if (choice < 940) return lane_nop();
      if (choice < 950) return lane_raw(4'($urandom_range(15, 6)), {21'b0, pool_vertex[slot]}, 32'h55);
      if (choice < 960) return lane_raw(OP_INSERT, 32'd2048 + $urandom_range(5000), 32'h77);
      if (choice < 970) return lane_op(OP_PROBE, pool_vertex[slot], SLOT_EMPTY - $urandom_range(1));
      if (choice < 975) return lane_config(1'b0, 8'($urandom_range(2)), $urandom());
      if (choice < 980) return lane_config(1'b0, 8'($urandom_range(255, 3)), $urandom());
      return lane_op(OP_PROBE, pool_vertex[slot], pool_neighbor(slot, j));
    endfunction

    function void random_beats(input int count);
      repeat (count) send(random_lane(), random_lane());
    endfunction

  endclass

endpackage
