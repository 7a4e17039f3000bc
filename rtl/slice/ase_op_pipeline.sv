// ============================================================================
// ase_op_pipeline.sv
// Operation stages, resolve and update commit
// ============================================================================

module ase_op_pipeline
  import ase_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  // Issue
  input  logic                  issue,
  input  disp_lane_t            issue_op,
  input  logic [ENTRY_BITS-1:0] issue_entry,
  input  logic                  issue_rerun,

  // Stage 1
  output logic                  s1_valid,
  output logic [31:0]           s1_neighbor,
  input  logic [39:0]           directory_word,

  // Stage 2
  output logic                  s2_valid,
  output logic                  s2_insert,
  output logic                  s2_delete,
  output logic [31:0]           s2_neighbor,
  output logic [12:0]           s2_live,

  // Stage 3 inputs
  input  logic                  inline_found,
  input  logic [127:0]          inline_row,
  input  logic [47:0]           inline_placement,
  input  logic                  window_match,
  input  logic                  window_free,
  input  logic                  window_free_tombstone,
  input  logic [1:0]            window_bank,
  input  logic [7:0]            window_row,
  input  logic [127:0]          window_data,
  input  logic                  run_free_found,
  input  logic [7:0]            run_free,
  input  logic                  buddy_free,
  input  logic                  rehash_active,

  // Stage 3 outputs
  output logic                  s3_delete,
  output logic [31:0]           s3_neighbor,
  output logic [7:0]            s3_base,
  output logic [3:0]            s3_size,
  output logic                  allocate_run,
  output logic                  rehash_start,
  output logic                  rehash_defer,
  output logic [ENTRY_BITS-1:0] rehash_entry,
  output logic [7:0]            rehash_index,
  output logic [12:0]           rehash_live,
  output logic                  rehash_release,

  // Stage 4
  output logic                  response_valid,
  output slice_rsp_t            response,
  output logic                  response_dropped,
  output logic                  directory_write,
  output logic                  inline_write,
  output logic [7:0]            s4_index,
  output dir_entry_t            s4_directory,
  output logic [127:0]          s4_row,
  output logic                  bank_write,
  output logic                  bank_convert,
  output logic [1:0]            s4_bank,
  output logic [7:0]            s4_bank_row,
  output logic [47:0]           s4_placement,
  output logic [31:0]           s4_neighbor,
  output logic                  retire_response,
  output logic [ENTRY_BITS-1:0] retire_response_entry,

  // Stage 5
  output logic                  retire_write,
  output logic [ENTRY_BITS-1:0] retire_write_entry,

  output logic                  idle
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [12:0] tomb;
    logic [12:0] live;
    logic [3:0]  size;
    logic [7:0]  base;
    logic [1:0]  mode;
  } directory_fields_t;

  disp_lane_t            s1_op;
  logic [ENTRY_BITS-1:0] s1_entry;
  logic                  s1_rerun;

  disp_lane_t            s2_op;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic                  s2_rerun;
  directory_fields_t     s2_directory;

  logic                  s3_valid;
  disp_lane_t            s3_op;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic                  s3_rerun;
  directory_fields_t     s3_directory;

  logic                  s4_valid;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic                  s4_writes_bank;
  logic                  s4_rehash;
  logic [2:0]            s4_status;
  logic [15:0]           s4_tag;

  logic                  s5_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_op    <= issue_op;
      s1_entry <= issue_entry;
      s1_rerun <= issue_rerun;
    end
    if (s1_valid) begin
      s2_op        <= s1_op;
      s2_entry     <= s1_entry;
      s2_rerun     <= s1_rerun;
      s2_directory <= directory_word;
    end
    if (s2_valid) begin
      s3_op        <= s2_op;
      s3_entry     <= s2_entry;
      s3_rerun     <= s2_rerun;
      s3_directory <= s2_directory;
    end
  end

  assign s1_neighbor = s1_op.neighbor;
  assign s2_insert   = (s2_op.opcode == OP_INSERT[1:0]);
  assign s2_delete   = (s2_op.opcode == OP_DELETE[1:0]);
  assign s2_neighbor = s2_op.neighbor;
  assign s2_live     = s2_directory.live;

  // --------------------------------------------------------------------------
  // Stage 3: resolve
  // --------------------------------------------------------------------------
  logic        insert;
  logic        delete;
  logic        table_mode;
  logic        found;
  logic [2:0]  status;
  logic [12:0] live;
  logic [12:0] tombstones;
  logic        write_directory;
  logic        write_inline;
  logic        write_bank;
  logic        convert;
  logic        start;
  logic        defer;
  dir_entry_t  next_directory;

  assign insert      = (s3_op.opcode == OP_INSERT[1:0]);
  assign delete      = (s3_op.opcode == OP_DELETE[1:0]);
  assign table_mode  = (s3_directory.mode == MODE_TABLE);
  assign found       = table_mode ? window_match : inline_found;
  assign s3_delete   = delete;
  assign s3_neighbor = s3_op.neighbor;
  assign s3_base     = s3_directory.base;
  assign s3_size     = s3_directory.size;

  always_comb begin
    status          = found ? ST_FOUND[2:0] : ST_ABSENT[2:0];
    live            = s3_directory.live;
    tombstones      = s3_directory.tomb;
    write_directory = 1'b0;
    write_inline    = 1'b0;
    write_bank      = 1'b0;
    convert         = 1'b0;
    start           = 1'b0;
    defer           = 1'b0;

    if (insert) begin
      if (found) begin
        status = ST_PRESENT[2:0];
      end else if (!table_mode && s3_directory.live != 13'd4) begin
        status          = ST_ADDED[2:0];
        live            = s3_directory.live + 13'd1;
        write_directory = 1'b1;
        write_inline    = 1'b1;
      end else if (!table_mode && run_free_found) begin
        status          = ST_ADDED[2:0];
        live            = 13'd5;
        write_directory = 1'b1;
        convert         = 1'b1;
      end else if (table_mode && window_free) begin
        status          = ST_ADDED[2:0];
        live            = s3_directory.live + 13'd1;
        tombstones      = window_free_tombstone ? s3_directory.tomb - 13'd1 : s3_directory.tomb;
        write_directory = 1'b1;
        write_bank      = 1'b1;
      end else if (table_mode && s3_directory.size < 4'd10 && buddy_free) begin
        start = !rehash_active || s3_rerun;
        defer = rehash_active && !s3_rerun;
      end else begin
        status = ST_SPILL[2:0];
      end
    end else if (delete) begin
      if (found) begin
        status          = ST_REMOVED[2:0];
        live            = s3_directory.live - 13'd1;
        tombstones      = s3_directory.tomb + 13'(table_mode);
        write_directory = 1'b1;
        write_inline    = ~table_mode;
        write_bank      = table_mode;
      end
    end
  end

  always_comb begin
    next_directory = '0;
    if (convert) begin
      next_directory.mode = MODE_TABLE;
      next_directory.base = run_free;
      next_directory.size = 4'd2;
    end else if (table_mode) begin
      next_directory.mode = MODE_TABLE;
      next_directory.base = s3_directory.base;
      next_directory.size = s3_directory.size;
      next_directory.tomb = tombstones;
    end else begin
      next_directory.mode = MODE_INLINE;
    end
    next_directory.live = live;
  end

  assign allocate_run   = s3_valid & convert;
  // An insert that needs the engine while it doubles another table gives up
  // its slot and keeps its entry. It runs again once that rehash has ended,
  // and checks its buddy then.
  assign rehash_start   = s3_valid & start;
  assign rehash_defer   = s3_valid & defer;
  assign rehash_entry   = s3_entry;
  assign rehash_index   = s3_op.index;
  assign rehash_live    = s3_directory.live;
  assign rehash_release = s3_valid & s3_rerun & ~start;

  // --------------------------------------------------------------------------
  // Stage 4: response, directory and inline writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid        <= 1'b0;
      directory_write <= 1'b0;
      inline_write    <= 1'b0;
      bank_write      <= 1'b0;
      bank_convert    <= 1'b0;
    end else begin
      s4_valid        <= s3_valid;
      directory_write <= s3_valid & write_directory;
      inline_write    <= s3_valid & write_inline;
      bank_write      <= s3_valid & write_bank;
      bank_convert    <= s3_valid & convert;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_entry       <= s3_entry;
      s4_writes_bank <= write_bank | convert;
      s4_rehash      <= start | defer;
      s4_status      <= status;
      s4_tag         <= s3_op.tag;
      s4_index       <= s3_op.index;
      s4_directory   <= next_directory;
      s4_row         <= table_mode ? window_data : inline_row;
      s4_bank        <= window_bank;
      s4_bank_row    <= convert ? run_free : window_row;
      s4_placement   <= inline_placement;
      s4_neighbor    <= s3_op.neighbor;
    end
  end

  assign response_valid        = s4_valid & ~s4_rehash;
  assign response_dropped      = s4_valid & s4_rehash;
  assign response.status       = s4_status;
  assign response.tag          = s4_tag;
  assign response.index        = s4_index;
  assign response.live         = s4_directory.live;
  assign response.tomb         = s4_directory.tomb;

  assign retire_response       = s4_valid & ~s4_rehash & ~s4_writes_bank;
  assign retire_response_entry = s4_entry;

  // --------------------------------------------------------------------------
  // Stage 5: retire after the bank write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid & s4_writes_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      retire_write_entry <= s4_entry;
    end
  end

  assign retire_write = s5_valid;
  assign idle         = ~(s1_valid | s2_valid | s3_valid | s4_valid | s5_valid);

endmodule
