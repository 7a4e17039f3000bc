// ============================================================================
// ase_find_first.sv
// Lowest set bit of a vector, found by a tree
// ============================================================================

module ase_find_first #(
  parameter int WIDTH      = 16,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // Node n has the children 2n and 2n + 1, and leaf i is node LEAVES + i
  logic                  node_found [1:2*LEAVES-1];
  logic [INDEX_BITS-1:0] node_index [1:2*LEAVES-1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_used
      assign node_found[LEAVES+leaf] = bits[leaf];
    end else begin : g_padding
      assign node_found[LEAVES+leaf] = 1'b0;
    end
    assign node_index[LEAVES+leaf] = INDEX_BITS'(leaf);
  end

  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    assign node_found[node] = node_found[2*node] | node_found[2*node+1];
    assign node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node+1];
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
