// ============================================================================
// ase_rehash_engine.sv
// Table doubling into the buddy run, four buckets a step
// ============================================================================

module ase_rehash_engine
  import ase_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  // Start from the resolve stage
  input  logic                  start,
  input  logic [ENTRY_BITS-1:0] start_entry,
  input  logic [7:0]            start_index,
  input  logic [7:0]            start_base,
  input  logic [3:0]            start_size,
  input  logic [12:0]           start_live,
  input  logic                  release_owner,

  // Issue slots
  output logic                  group_pending,
  output logic                  final_pending,
  input  logic                  group_take,
  input  logic                  final_take,

  // Owner of the rehash
  output logic                  active,
  output logic                  released,
  output logic [ENTRY_BITS-1:0] owner,
  output logic                  rerun_request,
  input  logic                  rerun_issue,

  // Directory write of the doubled table
  output logic [7:0]            directory_index,
  output dir_entry_t            directory_word,

  // Banks
  output logic                  bank_read,
  output logic                  bank_capture,
  output logic                  bank_write,
  output logic [7:0]            bank_row,
  output logic [511:0]          bank_write_data,
  input  logic [511:0]          bank_rows
);

  logic         running;
  logic [7:0]   index;
  logic [7:0]   base;
  logic [3:0]   size;
  logic [12:0]  live;
  logic [7:0]   groups_issued;
  logic [6:0]   group;
  logic [3:0]   phase;

  logic [7:0]   group_count;
  logic [7:0]   new_base;
  logic [9:0]   home_mask;
  logic         phases_clear;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // A table of N = 2^size buckets is N/4 runs and N/4 groups of four buckets,
  // one bucket of each group in each bank.
  assign group_count  = 8'd1 << (size - 4'd2);
  assign new_base     = base & ~group_count;
  assign home_mask    = (10'd1 << size) - 10'd1;

  assign group_pending = running & (groups_issued != group_count) & phases_clear;
  assign final_pending = running & (groups_issued == group_count) & phases_clear;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // A rehash stays active until its insert has run again, to keep other
  // vertices from taking the engine between the directory write and that run.
  // phases_clear repeats ~|phase[2:0] in a flop of its own, which keeps the
  // capture enable of the 512 row registers off the issue decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      released      <= 1'b0;
      running       <= 1'b0;
      rerun_request <= 1'b0;
      phase         <= 4'b0000;
      phases_clear  <= 1'b1;
    end else begin
      phase        <= {phase[2:0], group_take};
      released     <= release_owner;
      phases_clear <= ~(group_take | phase[0] | phase[1]);
      if (start) begin
        active  <= 1'b1;
        running <= 1'b1;
      end else if (release_owner) begin
        active <= 1'b0;
      end
      if (final_take) begin
        running       <= 1'b0;
        rerun_request <= 1'b1;
      end else if (rerun_issue) begin
        rerun_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      owner         <= start_entry;
      index         <= start_index;
      base          <= start_base;
      size          <= start_size;
      live          <= start_live;
      groups_issued <= 8'd0;
    end else if (group_take) begin
      groups_issued <= groups_issued + 8'd1;
      group         <= groups_issued[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Bank steps
  // --------------------------------------------------------------------------
  // Phase 0 reads the group, phase 1 captures it in the window registers,
  // phase 2 writes the rows of new buckets i and phase 3 those of i + N.
  assign bank_read    = phase[0];
  assign bank_capture = phase[1];
  assign bank_write = phase[2] | phase[3];

  always_comb begin
    if (phase[0]) begin
      bank_row = base | 8'(group);
    end else if (phase[2]) begin
      bank_row = new_base | 8'(group);
    end else begin
      bank_row = new_base | group_count | 8'(group);
    end
  end


  // --------------------------------------------------------------------------
  // Split
  // --------------------------------------------------------------------------
  // An entry of old bucket i goes to new bucket i + N * h[k], and to the
  // other half if it had wrapped past the end of the old table.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [31:0] value;
        logic [9:0]  hash;
        logic [9:0]  bucket;
        logic        upper;
        value  = bank_rows[128*bank+32*slot +: 32];
        hash   = neighbor_hash(value);
        bucket = {1'b0, group, 2'(bank)};
        upper  = hash[size] ^ (bucket < (hash & home_mask));
        if (value != SLOT_EMPTY && value != SLOT_TOMBSTONE && upper == phase[3]) begin
          bank_write_data[128*bank+32*slot +: 32] = value;
        end else begin
          bank_write_data[128*bank+32*slot +: 32] = SLOT_EMPTY;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Directory word of the doubled table
  // --------------------------------------------------------------------------
  assign directory_index = index;

  always_comb begin
    directory_word      = '0;
    directory_word.mode = MODE_TABLE;
    directory_word.base = new_base;
    directory_word.size = size + 4'd1;
    directory_word.live = live;
  end

endmodule
