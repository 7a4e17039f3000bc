// ============================================================================
// ase_ref_model.sv
// Transaction-level reference model of the engine
// ============================================================================

package ase_ref_model_pkg;

  import ase_pkg::*;

  localparam int INDEXES = 256;
  localparam int BUCKETS = 1024;
  localparam int RUNS    = 256;

  typedef enum int {
    LANE_NOP,
    LANE_VERTEX,
    LANE_CONFIG,
    LANE_ERROR
  } lane_kind_t;

  // Result of one lane, as the response lane must carry it
  typedef struct {
    lane_kind_t  kind;
    logic [3:0]  status;
    logic [31:0] vertex;
    logic [31:0] data;
    bit          started_rehash;
    bit          needs_runs;
    bit          is_clear;
  } model_result_t;

  // --------------------------------------------------------------------------
  // Lane functions
  // --------------------------------------------------------------------------
  function automatic logic [127:0] make_lane(input logic [3:0] opcode, input logic [15:0] tag,
                                             input logic [31:0] vertex, input logic [31:0] neighbor,
                                             input logic [31:0] data);
    op_lane_t lane;
    lane = '0;
    lane.opcode      = opcode;
    lane.tag         = tag;
    lane.vertex      = vertex;
    lane.neighbor    = neighbor;
    lane.config_data = data;
    return lane;
  endfunction

  function automatic lane_kind_t classify(input logic [127:0] bits);
    op_lane_t lane;
    lane = bits;
    case (lane.opcode)
      OP_NOP: return LANE_NOP;
      OP_INSERT, OP_DELETE, OP_PROBE: begin
        if (lane.vertex >= VERTICES) return LANE_ERROR;
        if (lane.neighbor == SLOT_EMPTY || lane.neighbor == SLOT_TOMBSTONE) return LANE_ERROR;
        return LANE_VERTEX;
      end
      OP_CFG_WRITE, OP_CFG_READ: begin
        if (lane.neighbor[7:0] > REG_STATUS) return LANE_ERROR;
        return LANE_CONFIG;
      end
      default: return LANE_ERROR;
    endcase
  endfunction

  function automatic logic [31:0] counts_word(input int live, input int tomb);
    logic [31:0] word;
    word        = '0;
    word[12:0]  = live[12:0];
    word[28:16] = tomb[12:0];
    return word;
  endfunction

  // A neighbor with the given hash, distinct for every variant below 2^22.
  // Bits 21:20 of the variant become neighbor bits 31:30.
  function automatic logic [31:0] neighbor_with_hash(input logic [9:0] hash, input int variant);
    logic [31:0] value;
    value        = '0;
    value[31:30] = variant[21:20];
    value[29:20] = variant[19:10];
    value[19:10] = variant[9:0];
    value[9:0]   = hash ^ variant[9:0] ^ variant[19:10] ^ {8'b0, variant[21:20]};
    return value;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================
  class ase_ref_model;

    // ------------------------------------------------------------------------
    // Slice state
    // ------------------------------------------------------------------------
    logic [1:0]  mode        [SLICES][INDEXES];
    int          base        [SLICES][INDEXES];
    int          size_log    [SLICES][INDEXES];
    int          live        [SLICES][INDEXES];
    int          tomb        [SLICES][INDEXES];
    logic [31:0] inline_slot [SLICES][INDEXES][4];
    logic [31:0] slot        [SLICES][BUCKETS][4];
    bit          run_used    [SLICES][RUNS];

    bit          fault;
    string       problem;

    function new();
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          for (int j = 0; j < 4; j++) begin
            slot[s][b][j] = SLOT_EMPTY;
          end
        end
      end
      clear();
      fault   = 1'b0;
      problem = "";
    endfunction

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < INDEXES; i++) begin
          mode[s][i]     = MODE_EMPTY;
          base[s][i]     = 0;
          size_log[s][i] = 0;
          live[s][i]     = 0;
          tomb[s][i]     = 0;
          for (int j = 0; j < 4; j++) begin
            inline_slot[s][i][j] = SLOT_EMPTY;
          end
        end
        for (int r = 0; r < RUNS; r++) begin
          run_used[s][r] = 1'b0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for tests
    // ------------------------------------------------------------------------
    function int table_buckets(input logic [10:0] vertex);
      int s;
      int i;
      s = int'(slice_of(vertex));
      i = int'(index_of(vertex));
      if (mode[s][i] != MODE_TABLE) return 0;
      return 1 << size_log[s][i];
    endfunction

    function int table_first_bucket(input logic [10:0] vertex);
      return 4 * base[int'(slice_of(vertex))][int'(index_of(vertex))];
    endfunction

    function int live_of(input logic [10:0] vertex);
      return live[int'(slice_of(vertex))][int'(index_of(vertex))];
    endfunction

    function bit contains(input logic [10:0] vertex, input logic [31:0] neighbor);
      int s;
      int i;
      int bucket;
      int position;
      s = int'(slice_of(vertex));
      i = int'(index_of(vertex));
      if (mode[s][i] == MODE_TABLE) return table_find(s, i, neighbor, bucket, position);
      for (int j = 0; j < live[s][i]; j++) begin
        if (inline_slot[s][i][j] == neighbor) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int free_runs(input int s);
      int count;
      count = 0;
      for (int r = 0; r < RUNS; r++) begin
        if (!run_used[s][r]) count++;
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------
    function int window_bucket(input int s, input int i, input logic [31:0] neighbor, input int offset);
      int buckets;
      int home;
      buckets = 1 << size_log[s][i];
      home    = int'(neighbor_hash(neighbor)) & (buckets - 1);
      return 4 * base[s][i] + ((home + offset) & (buckets - 1));
    endfunction

    function bit table_find(input int s, input int i, input logic [31:0] neighbor,
                            output int bucket, output int position);
      bucket   = 0;
      position = 0;
      for (int offset = 0; offset < 4; offset++) begin
        int b;
        b = window_bucket(s, i, neighbor, offset);
        for (int j = 0; j < 4; j++) begin
          if (slot[s][b][j] == neighbor) begin
            bucket   = b;
            position = j;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit table_free(input int s, input int i, input logic [31:0] neighbor, input bit empty_only,
                            output int bucket, output int position);
      bucket   = 0;
      position = 0;
      for (int offset = 0; offset < 4; offset++) begin
        int b;
        b = window_bucket(s, i, neighbor, offset);
        for (int j = 0; j < 4; j++) begin
          if (slot[s][b][j] == SLOT_EMPTY || (!empty_only && slot[s][b][j] == SLOT_TOMBSTONE)) begin
            bucket   = b;
            position = j;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit buddy_free(input int s, input int i);
      int buckets;
      int buddy;
      buckets = 1 << size_log[s][i];
      buddy   = (4 * base[s][i]) ^ buckets;
      for (int r = buddy / 4; r < (buddy + buckets) / 4; r++) begin
        if (run_used[s][r]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Conversion of a full inline vertex
    // ------------------------------------------------------------------------
    function bit convert(input int s, input int i, input logic [31:0] neighbor);
      int run;
      logic [31:0] entries [5];
      run = -1;
      for (int j = 0; j < RUNS; j++) begin
        if (!run_used[s][bit_reverse8(8'(j))]) begin
          run = int'(bit_reverse8(8'(j)));
          break;
        end
      end
      if (run < 0) return 1'b0;

      run_used[s][run] = 1'b1;
      for (int b = 4 * run; b < 4 * run + 4; b++) begin
        for (int j = 0; j < 4; j++) begin
          slot[s][b][j] = SLOT_EMPTY;
        end
      end
      mode[s][i]     = MODE_TABLE;
      base[s][i]     = run;
      size_log[s][i] = 2;

      // Old neighbors in ascending order, then the new one
      for (int j = 0; j < 4; j++) begin
        entries[j] = inline_slot[s][i][j];
      end
      entries[4] = neighbor;
      foreach (entries[j]) begin
        int bucket;
        int position;
        if (!table_free(s, i, entries[j], 1'b1, bucket, position)) begin
          problem = "model: conversion found no empty slot";
          return 1'b0;
        end
        slot[s][bucket][position] = entries[j];
      end
      live[s][i] = 5;
      tomb[s][i] = 0;
      check_table(s, i);
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Rehash into the buddy run
    // ------------------------------------------------------------------------
    function void rehash(input int s, input int i);
      int k;
      int buckets;
      int old_first;
      int new_first;
      int buddy;
      logic [31:0] old_rows [][4];

      k         = size_log[s][i];
      buckets   = 1 << k;
      old_first = 4 * base[s][i];
      new_first = old_first & ~buckets;
      buddy     = old_first ^ buckets;

      for (int r = buddy / 4; r < (buddy + buckets) / 4; r++) begin
        run_used[s][r] = 1'b1;
      end

      old_rows = new[buckets];
      for (int b = 0; b < buckets; b++) begin
        old_rows[b] = slot[s][old_first + b];
      end

      for (int b = 0; b < buckets; b++) begin
        logic [31:0] low_row  [4];
        logic [31:0] high_row [4];
        for (int j = 0; j < 4; j++) begin
          logic [31:0] entry;
          logic [9:0]  hash;
          bit          upper;
          low_row[j]  = SLOT_EMPTY;
          high_row[j] = SLOT_EMPTY;
          entry = old_rows[b][j];
          if (entry == SLOT_EMPTY || entry == SLOT_TOMBSTONE) continue;
          hash  = neighbor_hash(entry);
          upper = hash[k];
          // Entries that wrapped past the end of the old table swap halves
          if (b < (int'(hash) & (buckets - 1))) upper = !upper;
          if (upper) high_row[j] = entry;
          else       low_row[j]  = entry;
        end
        slot[s][new_first + b]           = low_row;
        slot[s][new_first + b + buckets] = high_row;
      end

      base[s][i]     = new_first / 4;
      size_log[s][i] = k + 1;
      tomb[s][i]     = 0;
      check_table(s, i);
    endfunction

    // Every entry in_window its window, counts as stored, no duplicates
    function void check_table(input int s, input int i);
      int found_live;
      int found_tomb;
      int buckets;
      bit seen [logic [31:0]];
      buckets    = 1 << size_log[s][i];
      found_live = 0;
      found_tomb = 0;
      for (int b = 4 * base[s][i]; b < 4 * base[s][i] + buckets; b++) begin
        for (int j = 0; j < 4; j++) begin
          logic [31:0] entry;
          bit          in_window;
          entry = slot[s][b][j];
          if (entry == SLOT_EMPTY) continue;
          if (entry == SLOT_TOMBSTONE) begin
            found_tomb++;
            continue;
          end
          found_live++;
          in_window = 1'b0;
          for (int offset = 0; offset < 4; offset++) begin
            if (window_bucket(s, i, entry, offset) == b) in_window = 1'b1;
          end
          if (!in_window) problem = $sformatf("model: slice %0d index %0d entry %08h outside its window", s, i, entry);
          if (seen.exists(entry)) problem = $sformatf("model: slice %0d index %0d entry %08h stored twice", s, i, entry);
          seen[entry] = 1'b1;
        end
      end
      if (found_live != live[s][i] || found_tomb != tomb[s][i]) begin
        problem = $sformatf("model: slice %0d index %0d counts %0d/%0d, table holds %0d/%0d",
                            s, i, live[s][i], tomb[s][i], found_live, found_tomb);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Set operations
    // ------------------------------------------------------------------------
    // needs_runs marks an insert that converts its vertex or finds its
    // window full, whether or not it gets the runs
    function logic [3:0] insert(input int s, input int i, input logic [31:0] neighbor, output bit started_rehash,
                                output bit needs_runs);
      started_rehash = 1'b0;
      needs_runs     = 1'b0;

      // Inline vertex
      if (mode[s][i] != MODE_TABLE) begin
        int position;
        for (int j = 0; j < live[s][i]; j++) begin
          if (inline_slot[s][i][j] == neighbor) return ST_PRESENT;
        end
        if (live[s][i] == 4) begin
          needs_runs = 1'b1;
          return convert(s, i, neighbor) ? ST_ADDED : ST_SPILL;
        end
        position = live[s][i];
        while (position > 0 && inline_slot[s][i][position - 1] > neighbor) begin
          inline_slot[s][i][position] = inline_slot[s][i][position - 1];
          position--;
        end
        inline_slot[s][i][position] = neighbor;
        live[s][i]++;
        mode[s][i] = MODE_INLINE;
        return ST_ADDED;
      end

      // Table vertex, again after every rehash
      forever begin
        int bucket;
        int position;
        if (table_find(s, i, neighbor, bucket, position)) return ST_PRESENT;
        if (table_free(s, i, neighbor, 1'b0, bucket, position)) begin
          if (slot[s][bucket][position] == SLOT_TOMBSTONE) tomb[s][i]--;
          slot[s][bucket][position] = neighbor;
          live[s][i]++;
          return ST_ADDED;
        end
        needs_runs = 1'b1;
        if (size_log[s][i] >= 10 || !buddy_free(s, i)) return ST_SPILL;
        rehash(s, i);
        started_rehash = 1'b1;
      end
    endfunction

    function logic [3:0] delete(input int s, input int i, input logic [31:0] neighbor);
      int bucket;
      int position;
      if (mode[s][i] != MODE_TABLE) begin
        for (int j = 0; j < live[s][i]; j++) begin
          if (inline_slot[s][i][j] == neighbor) begin
            for (int m = j; m < 3; m++) begin
              inline_slot[s][i][m] = inline_slot[s][i][m + 1];
            end
            inline_slot[s][i][3] = SLOT_EMPTY;
            live[s][i]--;
            return ST_REMOVED;
          end
        end
        return ST_ABSENT;
      end
      if (!table_find(s, i, neighbor, bucket, position)) return ST_ABSENT;
      slot[s][bucket][position] = SLOT_TOMBSTONE;
      live[s][i]--;
      tomb[s][i]++;
      return ST_REMOVED;
    endfunction

    function logic [3:0] probe(input int s, input int i, input logic [31:0] neighbor);
      int bucket;
      int position;
      if (mode[s][i] == MODE_TABLE) return table_find(s, i, neighbor, bucket, position) ? ST_FOUND : ST_ABSENT;
      for (int j = 0; j < live[s][i]; j++) begin
        if (inline_slot[s][i][j] == neighbor) return ST_FOUND;
      end
      return ST_ABSENT;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    function logic [31:0] configure(input bit write, input logic [7:0] address, input logic [31:0] data,
                                    output bit is_clear);
      is_clear = 1'b0;
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: begin
          if (write && data[0]) begin
            clear();
            is_clear = 1'b1;
          end
          return '0;
        end
        default: begin
          if (write && data[0]) fault = 1'b0;
          return {31'b0, fault};
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // One lane in transfer order
    // ------------------------------------------------------------------------
    function model_result_t apply(input logic [127:0] bits);
      op_lane_t      lane;
      model_result_t result;
      int            s;
      int            i;
      logic [3:0]    status;

      lane   = bits;
      result = '{kind: classify(bits), status: ST_NONE, vertex: lane.vertex, data: '0,
                 started_rehash: 1'b0, needs_runs: 1'b0, is_clear: 1'b0};

      case (result.kind)
        LANE_ERROR: result.status = ST_ERROR;
        LANE_CONFIG: begin
          result.status = ST_CFG_ACK;
          result.vertex = {24'b0, lane.neighbor[7:0]};
          result.data   = configure(lane.opcode == OP_CFG_WRITE, lane.neighbor[7:0], lane.config_data,
                                    result.is_clear);
        end
        LANE_VERTEX: begin
          s = int'(slice_of(lane.vertex[10:0]));
          i = int'(index_of(lane.vertex[10:0]));
          case (lane.opcode)
            OP_INSERT: status = insert(s, i, lane.neighbor, result.started_rehash, result.needs_runs);
            OP_DELETE: status = delete(s, i, lane.neighbor);
            default:   status = probe(s, i, lane.neighbor);
          endcase
          result.status = status;
          result.data   = counts_word(live[s][i], tomb[s][i]);
        end
        default: ;
      endcase
      return result;
    endfunction

  endclass

endpackage
