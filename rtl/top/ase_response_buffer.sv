// ============================================================================
// ase_response_buffer.sv
// Four-entry response buffer of one slice
// ============================================================================

module ase_response_buffer
  import ase_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [52:0] write_data,
  output logic        arrived,

  input  logic        pop,
  output logic        head_valid,
  output logic [52:0] head_data,
  output logic        resp_credit
);

  localparam logic [RSP_BUF_DEPTH-1:0] FIRST = RSP_BUF_DEPTH'(1);

  // The write side runs on one-hot pointers and a valid bit per entry. The
  // clamped slice outputs then pass a single gate before each register.
  logic [RSP_BUF_DEPTH-1:0] write_select;
  logic [RSP_BUF_DEPTH-1:0] read_select;
  logic [RSP_BUF_DEPTH-1:0] entry_valid;
  logic [RSP_BUF_DEPTH-1:0] entry_write;
  logic [RSP_BUF_DEPTH-1:0] entry_read;
  logic [52:0]              entry [RSP_BUF_DEPTH];

  assign entry_write = write_select & {RSP_BUF_DEPTH{write_valid}};
  assign entry_read  = read_select & {RSP_BUF_DEPTH{pop}};

  // --------------------------------------------------------------------------
  // Pointers and valid bits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= FIRST;
      read_select  <= FIRST;
      entry_valid  <= '0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[RSP_BUF_DEPTH-2:0], write_select[RSP_BUF_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[RSP_BUF_DEPTH-2:0], read_select[RSP_BUF_DEPTH-1]};
      end
      entry_valid <= entry_write | (entry_valid & ~entry_read);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The slice spends a credit for every response, so a write never finds
  // the buffer full and needs no check.
  for (genvar index = 0; index < RSP_BUF_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [52:0] value;

    ase_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  always_comb begin
    head_data = '0;
    for (int index = 0; index < RSP_BUF_DEPTH; index++) begin
      if (read_select[index]) begin
        head_data = head_data | entry[index];
      end
    end
  end

  assign head_valid = ((entry_valid & read_select) != '0);

  // --------------------------------------------------------------------------
  // Arrival and credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      arrived     <= 1'b0;
      resp_credit <= 1'b0;
    end else begin
      arrived     <= write_valid;
      resp_credit <= pop;
    end
  end

endmodule
