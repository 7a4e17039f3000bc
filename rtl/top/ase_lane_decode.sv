// ============================================================================
// ase_lane_decode.sv
// Validation and slice hash of one operation lane
// ============================================================================

module ase_lane_decode
  import ase_pkg::*;
(
  input  logic [3:0]  opcode,
  input  logic [31:0] vertex,
  input  logic [31:0] neighbor,
  output logic        is_dispatch,
  output logic        is_config,
  output logic        is_error,
  output logic [7:0]  slice_select
);

  logic vertex_op;
  logic config_op;
  logic vertex_in_range;
  logic neighbor_legal;
  logic address_known;

  // Opcode classes
  assign vertex_op = (opcode == OP_INSERT) || (opcode == OP_DELETE) || (opcode == OP_PROBE);
  assign config_op = (opcode == OP_CFG_WRITE) || (opcode == OP_CFG_READ);

  // Field checks
  assign vertex_in_range = (vertex[31:11] == '0);
  assign neighbor_legal  = (neighbor[31:1] != '1);
  assign address_known   = (neighbor[31:8] == '0) && (neighbor[7:0] <= REG_STATUS);

  // Lane class
  assign is_dispatch = vertex_op && vertex_in_range && neighbor_legal;
  assign is_config   = config_op && address_known;
  assign is_error    = (opcode != OP_NOP) && !is_dispatch && !is_config;

  // One-hot slice of the vertex, not qualified by the lane class so that the
  // hash and the field checks run side by side
  always_comb begin
    slice_select = '0;
    slice_select[slice_of(vertex[10:0])] = 1'b1;
  end

endmodule
