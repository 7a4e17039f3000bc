// ============================================================================
// ase_directory_unit.sv
// Directory macro and its port selection
// ============================================================================

module ase_directory_unit
  import ase_pkg::*;
(
  input  logic       clk,

  input  logic       sweep_active,
  input  logic [7:0] sweep_row,
  input  logic       update_write,
  input  logic [7:0] update_index,
  input  dir_entry_t update_word,
  input  logic       rehash_write,
  input  logic [7:0] rehash_index,
  input  dir_entry_t rehash_word,
  input  logic       read_enable,
  input  logic [7:0] read_index,

  output dir_entry_t read_word
);

  logic       enable;
  logic       write;
  logic [7:0] address;
  dir_entry_t write_data;

  // Writes only fall in slots that no operation issues in
  always_comb begin
    enable     = 1'b1;
    write      = 1'b1;
    address    = read_index;
    write_data = '0;
    if (sweep_active) begin
      address = sweep_row;
    end else if (update_write) begin
      address    = update_index;
      write_data = update_word;
    end else if (rehash_write) begin
      address    = rehash_index;
      write_data = rehash_word;
    end else begin
      enable = read_enable;
      write  = 1'b0;
    end
  end

  ase_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_word)
  );

endmodule
