// ============================================================================
// ase_inline_unit.sv
// Inline store, sorted update and conversion placement
// ============================================================================

module ase_inline_unit
  import ase_pkg::*;
(
  input  logic         clk,

  // Macro port
  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,
  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_row,
  input  logic         read_enable,
  input  logic [7:0]   read_index,

  // Stage 1
  input  logic         s1_valid,
  input  logic [31:0]  s1_neighbor,

  // Stage 2
  input  logic         s2_valid,
  input  logic         s2_insert,
  input  logic         s2_delete,
  input  logic [31:0]  s2_neighbor,
  input  logic [12:0]  s2_live,

  // Stage 3
  output logic         s3_found,
  output logic [127:0] s3_row,
  output logic [47:0]  s3_placement
);

  localparam logic [2:0] PLACE_EMPTY = 3'd7;

  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_row;

  logic [127:0] s2_row;
  logic [3:0]   s2_equal;
  logic [3:0]   s2_greater;

  logic [3:0]   live_slot;
  logic [3:0]   hit;
  logic         found;
  logic [2:0]   insert_at;
  logic [2:0]   delete_at;
  logic [31:0]  old_slot   [4];
  logic [31:0]  new_slot   [4];
  logic [31:0]  entry      [5];
  logic [9:0]   entry_hash [5];
  logic [1:0]   home       [5];
  logic [2:0]   rank       [5];
  logic [47:0]  placement;
  logic [127:0] next_row;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  always_comb begin
    enable     = 1'b1;
    write      = 1'b1;
    address    = read_index;
    write_data = '0;
    if (sweep_active) begin
      address = sweep_row;
    end else if (write_enable) begin
      address    = write_index;
      write_data = write_row;
    end else begin
      enable = read_enable;
      write  = 1'b0;
    end
  end

  ase_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_row)
  );

  // --------------------------------------------------------------------------
  // Stage 1: compare the row with the neighbor
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_row <= read_row;
      for (int slot = 0; slot < 4; slot++) begin
        s2_equal[slot]   <= (read_row[32*slot +: 32] == s1_neighbor);
        s2_greater[slot] <= (read_row[32*slot +: 32] > s1_neighbor);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sorted insert and delete
  // --------------------------------------------------------------------------
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      live_slot[slot] = (s2_live > 13'(slot));
      old_slot[slot]  = s2_row[32*slot +: 32];
    end
    hit   = s2_equal & live_slot;
    found = |hit;

    // Live slots are sorted, so the greater ones form a suffix
    insert_at = (s2_live > 13'd4) ? 3'd4 : 3'(s2_live);
    delete_at = 3'd4;
    for (int slot = 3; slot >= 0; slot--) begin
      if (live_slot[slot] && s2_greater[slot]) begin
        insert_at = 3'(slot);
      end
      if (hit[slot]) begin
        delete_at = 3'(slot);
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      if (s2_delete) begin
        if (3'(slot) < delete_at) begin
          new_slot[slot] = old_slot[slot];
        end else if (slot < 3) begin
          new_slot[slot] = old_slot[(slot+1)%4];
        end else begin
          new_slot[slot] = SLOT_EMPTY;
        end
      end else begin
        if (3'(slot) < insert_at) begin
          new_slot[slot] = old_slot[slot];
        end else if (3'(slot) == insert_at) begin
          new_slot[slot] = s2_neighbor;
        end else begin
          new_slot[slot] = old_slot[(slot+3)%4];
        end
      end
    end
    next_row = {new_slot[3], new_slot[2], new_slot[1], new_slot[0]};
  end

  // --------------------------------------------------------------------------
  // Stage 2: placement of the five neighbors of a conversion
  // --------------------------------------------------------------------------
  // Each neighbor goes to the next free slot of its home bucket, in order.
  // Only when all five share one home does the fifth overflow, and it then
  // takes slot 0 of the following bucket, which is empty.
  always_comb begin
    for (int number = 0; number < 4; number++) begin
      entry[number] = old_slot[number];
    end
    entry[4] = s2_neighbor;

    for (int number = 0; number < 5; number++) begin
      entry_hash[number] = neighbor_hash(entry[number]);
      home[number]       = entry_hash[number][1:0];
      rank[number] = 3'd0;
      for (int earlier = 0; earlier < number; earlier++) begin
        if (home[earlier] == home[number]) begin
          rank[number] = rank[number] + 3'd1;
        end
      end
    end

    placement = {16{PLACE_EMPTY}};
    for (int bucket = 0; bucket < 4; bucket++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int number = 0; number < 5; number++) begin
          if (home[number] == 2'(bucket) && rank[number] == 3'(slot)) begin
            placement[3*(4*bucket+slot) +: 3] = 3'(number);
          end
        end
        if (rank[4] == 3'd4 && home[4] + 2'd1 == 2'(bucket) && slot == 0) begin
          placement[3*(4*bucket+slot) +: 3] = 3'd4;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3 registers
  // --------------------------------------------------------------------------
  // A conversion needs the old row for the table, every other update the
  // new one for the inline write.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_found     <= found;
      s3_row       <= (s2_insert && s2_live == 13'd4) ? s2_row : next_row;
      s3_placement <= placement;
    end
  end

endmodule
