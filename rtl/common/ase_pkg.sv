// ============================================================================
// ase_pkg.sv
// Shared codes, field layouts and hash functions
// ============================================================================

package ase_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SLICES        = 8;
  localparam int VERTICES      = 2048;
  localparam int QUEUE_DEPTH   = 8;
  localparam int RSP_BUF_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Stream lane codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP       = 4'd0;
  localparam logic [3:0] OP_INSERT    = 4'd1;
  localparam logic [3:0] OP_DELETE    = 4'd2;
  localparam logic [3:0] OP_PROBE     = 4'd3;
  localparam logic [3:0] OP_CFG_WRITE = 4'd4;
  localparam logic [3:0] OP_CFG_READ  = 4'd5;

  localparam logic [3:0] ST_NONE    = 4'd0;
  localparam logic [3:0] ST_ADDED   = 4'd1;
  localparam logic [3:0] ST_PRESENT = 4'd2;
  localparam logic [3:0] ST_REMOVED = 4'd3;
  localparam logic [3:0] ST_FOUND   = 4'd4;
  localparam logic [3:0] ST_ABSENT  = 4'd5;
  localparam logic [3:0] ST_SPILL   = 4'd6;
  localparam logic [3:0] ST_ERROR   = 4'd7;
  localparam logic [3:0] ST_CFG_ACK = 4'd8;

  localparam logic [31:0] SLOT_TOMBSTONE = 32'hFFFF_FFFE;
  localparam logic [31:0] SLOT_EMPTY     = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_STATUS  = 8'h02;
  localparam logic [31:0] ID_VALUE    = 32'h4153_4501;

  // --------------------------------------------------------------------------
  // Directory modes
  // --------------------------------------------------------------------------
  localparam logic [1:0] MODE_EMPTY  = 2'd0;
  localparam logic [1:0] MODE_INLINE = 2'd1;
  localparam logic [1:0] MODE_TABLE  = 2'd2;

  // --------------------------------------------------------------------------
  // Field layouts
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] config_data;
    logic [31:0] neighbor;
    logic [31:0] vertex;
    logic [15:0] tag;
    logic [11:0] reserved;
    logic [3:0]  opcode;
  } op_lane_t;

  typedef struct packed {
    logic [31:0] reserved_high;
    logic [31:0] data;
    logic [31:0] vertex;
    logic [15:0] tag;
    logic [11:0] reserved_low;
    logic [3:0]  status;
  } rsp_lane_t;

  // Dispatch lane from the top to the slices, 58 bits
  typedef struct packed {
    logic [31:0] neighbor;
    logic [7:0]  index;
    logic [15:0] tag;
    logic [1:0]  opcode;
  } disp_lane_t;

  // Slice response, 53 bits
  typedef struct packed {
    logic [12:0] tomb;
    logic [12:0] live;
    logic [7:0]  index;
    logic [15:0] tag;
    logic [2:0]  status;
  } slice_rsp_t;

  typedef struct packed {
    logic [23:0] unused;
    logic [12:0] tomb;
    logic [12:0] live;
    logic [3:0]  size;
    logic [7:0]  base;
    logic [1:0]  mode;
  } dir_entry_t;

  // --------------------------------------------------------------------------
  // Vertex to slice and directory index
  // --------------------------------------------------------------------------
  function automatic logic [2:0] slice_of(input logic [10:0] vertex);
    return vertex[2:0] ^ vertex[5:3] ^ vertex[8:6] ^ {1'b0, vertex[10:9]};
  endfunction

  // The three low vertex bits select the slice and are not part of the index
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] index_of(input logic [10:0] vertex);
    return vertex[10:3];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [10:0] vertex_of(input logic [2:0] slice, input logic [7:0] index);
    logic [2:0] low;
    low = slice ^ index[2:0] ^ index[5:3] ^ {1'b0, index[7:6]};
    return {index, low};
  endfunction

  // --------------------------------------------------------------------------
  // Neighbor hash
  // --------------------------------------------------------------------------
  function automatic logic [9:0] neighbor_hash(input logic [31:0] neighbor);
    return neighbor[9:0] ^ neighbor[19:10] ^ neighbor[29:20] ^ {8'b0, neighbor[31:30]};
  endfunction

  function automatic logic [7:0] bit_reverse8(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

endpackage
