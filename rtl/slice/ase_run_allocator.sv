// ============================================================================
// ase_run_allocator.sv
// Run map, bit-reversed allocation and buddy check
// ============================================================================

module ase_run_allocator
  import ase_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,

  // Table of the operation in the resolve stage
  input  logic [7:0] table_base,
  input  logic [3:0] table_size,

  output logic       free_found,
  output logic [7:0] free_run,
  output logic       buddy_free,

  input  logic       allocate,
  input  logic       mark_buddy
);

  logic [255:0] in_use;
  logic [255:0] free_reversed;
  logic [7:0]   free_position;
  logic [2:0]   span_bits;
  logic [7:0]   buddy_base;
  logic [7:0]   buddy_mask;
  logic [255:0] buddy_runs;
  logic [255:0] allocated_run;

  // --------------------------------------------------------------------------
  // First free run in bit-reversed order
  // --------------------------------------------------------------------------
  always_comb begin
    for (int position = 0; position < 256; position++) begin
      free_reversed[position] = ~in_use[bit_reverse8(8'(position))];
    end
  end

  ase_find_first #(
    .WIDTH      (256),
    .INDEX_BITS (8)
  ) u_first_free (
    .bits  (free_reversed),
    .found (free_found),
    .index (free_position)
  );

  assign free_run = bit_reverse8(free_position);

  always_comb begin
    for (int run = 0; run < 256; run++) begin
      allocated_run[run] = (8'(run) == free_run);
    end
  end

  // --------------------------------------------------------------------------
  // Buddy of a table of 2^size buckets, valid for size 2 to 9
  // --------------------------------------------------------------------------
  assign span_bits  = 3'(table_size - 4'd2);
  assign buddy_base = table_base ^ (8'd1 << span_bits);

  assign buddy_mask = 8'hFF << span_bits;

  always_comb begin
    for (int run = 0; run < 256; run++) begin
      buddy_runs[run] = ((8'(run) ^ buddy_base) & buddy_mask) == 8'd0;
    end
  end

  assign buddy_free = ~|(in_use & buddy_runs);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      in_use <= '0;
    end else begin
      in_use <= in_use | (allocate ? allocated_run : '0) | (mark_buddy ? buddy_runs : '0);
    end
  end

endmodule
