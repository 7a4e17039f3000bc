// ============================================================================
// ase_probe_pipeline.sv
// Table banks, window compare and bank write-back
// ============================================================================

module ase_probe_pipeline
  import ase_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Stage 1: window read
  input  logic         s1_valid,
  input  logic [31:0]  s1_neighbor,
  input  logic [1:0]   s1_mode,
  input  logic [7:0]   s1_base,
  input  logic [3:0]   s1_size,

  // Stage 2: slot compares
  input  logic [31:0]  s2_neighbor,

  // Stage 3: first match and first free slot
  input  logic         s3_delete,
  input  logic [31:0]  s3_neighbor,
  output logic         s3_match,
  output logic         s3_free,
  output logic         s3_free_tombstone,
  output logic [1:0]   s3_target_bank,
  output logic [7:0]   s3_target_row,
  output logic [127:0] s3_target_data,

  // Stage 4: bank write request
  input  logic         s4_write,
  input  logic         s4_convert,
  input  logic [1:0]   s4_bank,
  input  logic [7:0]   s4_row,
  input  logic [127:0] s4_data,
  input  logic [47:0]  s4_placement,
  input  logic [31:0]  s4_neighbor,
  output logic         s5_busy,

  // Rehash engine
  input  logic         rehash_read,
  input  logic         rehash_capture,
  input  logic         rehash_write,
  input  logic [7:0]   rehash_row,
  input  logic [511:0] rehash_data,
  output logic [511:0] bank_rows
);

  logic [9:0]   s1_hash;
  logic [7:0]   s1_row_mask;
  logic [7:0]   s1_rows [4];
  logic         s1_table;

  logic [7:0]   s2_rows [4];
  logic [1:0]   s2_home;
  logic         s2_table;

  logic [511:0] bank_data;
  logic [511:0] s3_data;
  logic [15:0]  s3_hit;
  logic [15:0]  s3_empty;
  logic [15:0]  s3_tombstone;
  logic [7:0]   s3_rows [4];
  logic [1:0]   s3_home;

  logic [15:0]  window_hit;
  logic [15:0]  window_free;
  logic [3:0]   match_position;
  logic [3:0]   free_position;
  logic [3:0]   target_position;
  logic [1:0]   free_bank;
  logic [127:0] target_bucket;

  logic         s5_write;
  logic         s5_convert;
  logic [1:0]   s5_bank;
  logic [7:0]   s5_row;
  logic [127:0] s5_data;
  logic [47:0]  s5_placement;
  logic [31:0]  s5_neighbor;

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data [4];

  // --------------------------------------------------------------------------
  // Stage 1: rows of the window
  // --------------------------------------------------------------------------
  // Bank j holds the window bucket whose two low bits are j. Its row is the
  // home row, plus one when j is below the home bank, wrapped in the table.
  assign s1_hash     = neighbor_hash(s1_neighbor);
  assign s1_row_mask = 8'hFF >> (4'd10 - s1_size);
  assign s1_table    = s1_valid & (s1_mode == MODE_TABLE);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      s1_rows[bank] = s1_base
                    | ((s1_hash[9:2] + 8'(2'(bank) < s1_hash[1:0])) & s1_row_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_table <= 1'b0;
    end else begin
      s2_table <= s1_table;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_table) begin
      s2_rows <= s1_rows;
      s2_home <= s1_hash[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sixteen slot compares
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (s2_table || rehash_capture) begin
      s3_data <= bank_data;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_table) begin
      s3_rows <= s2_rows;
      s3_home <= s2_home;
      for (int slot = 0; slot < 16; slot++) begin
        s3_hit[slot]       <= (bank_data[32*slot +: 32] == s2_neighbor);
        s3_empty[slot]     <= (bank_data[32*slot +: 32] == SLOT_EMPTY);
        s3_tombstone[slot] <= (bank_data[32*slot +: 32] == SLOT_TOMBSTONE);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: window order
  // --------------------------------------------------------------------------
  // Window slot 4d + s is slot s of bank (home + d) mod 4
  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      for (int slot = 0; slot < 4; slot++) begin
        window_hit[4*offset+slot]  = s3_hit[4*(2'(s3_home + 2'(offset)))+slot];
        window_free[4*offset+slot] = s3_empty[4*(2'(s3_home + 2'(offset)))+slot]
                                   | s3_tombstone[4*(2'(s3_home + 2'(offset)))+slot];
      end
    end
  end

  ase_find_first #(
    .WIDTH      (16),
    .INDEX_BITS (4)
  ) u_first_match (
    .bits  (window_hit),
    .found (s3_match),
    .index (match_position)
  );

  ase_find_first #(
    .WIDTH      (16),
    .INDEX_BITS (4)
  ) u_first_free (
    .bits  (window_free),
    .found (s3_free),
    .index (free_position)
  );

  // --------------------------------------------------------------------------
  // Stage 3: write-back row
  // --------------------------------------------------------------------------
  assign free_bank         = s3_home + free_position[3:2];
  assign s3_free_tombstone = s3_tombstone[{free_bank, free_position[1:0]}];
  assign target_position   = s3_delete ? match_position : free_position;
  assign s3_target_bank    = s3_home + target_position[3:2];
  assign s3_target_row     = s3_rows[s3_target_bank];
  assign target_bucket     = s3_data[128*s3_target_bank +: 128];
  assign bank_rows         = s3_data;

  always_comb begin
    s3_target_data = target_bucket;
    for (int slot = 0; slot < 4; slot++) begin
      if (target_position[1:0] == 2'(slot)) begin
        s3_target_data[32*slot +: 32] = s3_delete ? SLOT_TOMBSTONE : s3_neighbor;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: bank write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_write   <= 1'b0;
      s5_convert <= 1'b0;
    end else begin
      s5_write   <= s4_write;
      s5_convert <= s4_convert;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_write || s4_convert) begin
      s5_bank      <= s4_bank;
      s5_row       <= s4_row;
      s5_data      <= s4_data;
      s5_placement <= s4_placement;
      s5_neighbor  <= s4_neighbor;
    end
  end

  assign s5_busy = s5_write | s5_convert;

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------
  // The issue logic gives every edge of a bank to one user at most, and the
  // order below never decides between two live requests.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank]     = 1'b1;
      bank_write[bank]      = 1'b1;
      bank_address[bank]    = s1_rows[bank];
      bank_write_data[bank] = s5_data;
      if (s5_convert) begin
        bank_address[bank] = s5_row;
        for (int slot = 0; slot < 4; slot++) begin
          case (s5_placement[3*(4*bank+slot) +: 3])
            3'd0:    bank_write_data[bank][32*slot +: 32] = s5_data[31:0];
            3'd1:    bank_write_data[bank][32*slot +: 32] = s5_data[63:32];
            3'd2:    bank_write_data[bank][32*slot +: 32] = s5_data[95:64];
            3'd3:    bank_write_data[bank][32*slot +: 32] = s5_data[127:96];
            3'd4:    bank_write_data[bank][32*slot +: 32] = s5_neighbor;
            default: bank_write_data[bank][32*slot +: 32] = SLOT_EMPTY;
          endcase
        end
      end else if (s5_write && s5_bank == 2'(bank)) begin
        bank_address[bank] = s5_row;
      end else if (rehash_write) begin
        bank_address[bank]    = rehash_row;
        bank_write_data[bank] = rehash_data[128*bank +: 128];
      end else if (rehash_read) begin
        bank_address[bank] = rehash_row;
        bank_write[bank]   = 1'b0;
      end else begin
        bank_enable[bank] = s1_table;
        bank_write[bank]  = 1'b0;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ase_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_data[128*bank +: 128])
    );
  end

endmodule
