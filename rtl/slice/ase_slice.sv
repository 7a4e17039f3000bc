// ============================================================================
// ase_slice.sv
// Adjacency-set slice of 256 vertices
// ============================================================================

module ase_slice
  import ase_pkg::*;
#(
  parameter int IN_FLIGHT = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [1:0]  disp_valid,
  input  logic [57:0] disp_lane0,
  input  logic [57:0] disp_lane1,
  output logic        disp_credit,

  output logic        resp_valid,
  output logic [52:0] resp_data,
  input  logic        resp_credit,

  input  logic        ctl_clear,
  output logic        ctl_ready,
  output logic        ctl_idle,

  // Chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int ENTRY_BITS     = $clog2(IN_FLIGHT);
  localparam int RESPONSE_DEPTH = 8;
  localparam int WAIT_LIMIT     = 8;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // Every input has 0.8 ns of input delay and goes straight into a flop. The
  // slice resets from the registered rst_n, one cycle after the pin.
  logic       rst_n_q;
  logic [1:0] lane_valid;
  disp_lane_t lane0;
  disp_lane_t lane1;
  logic       clear;
  logic       credit_return;
  logic       reset;

  always_ff @(posedge clk_core) begin
    rst_n_q       <= rst_n;
    lane_valid    <= disp_valid;
    lane0         <= disp_lane0;
    lane1         <= disp_lane1;
    clear         <= ctl_clear;
    credit_return <= resp_credit;
  end

  assign reset = ~rst_n_q;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic                  head_valid;
  disp_lane_t            head;
  logic                  ingress_empty;

  logic                  head_blocked;
  logic                  table_full;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  ready_valid;
  logic [ENTRY_BITS-1:0] ready_entry;
  disp_lane_t            ready_op;
  logic                  tracker_empty;

  logic                  issue_ready;
  logic                  issue_head;
  logic                  allocate;
  logic                  allocate_waiting;
  logic                  group_take;
  logic                  final_take;
  logic                  responses_idle;
  logic                  issue;
  logic [7:0]            candidate_index;

  logic                  sweep_active;
  logic                  sweep_active_next;
  logic [7:0]            sweep_row;

  // Bits 63:40 of a directory word are always 0 and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  dir_entry_t            directory_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  s1_valid;
  logic [31:0]           s1_neighbor;
  logic                  s2_valid;
  logic                  s2_insert;
  logic                  s2_delete;
  logic [31:0]           s2_neighbor;
  logic [12:0]           s2_live;

  logic                  inline_found;
  logic [127:0]          inline_row;
  logic [47:0]           inline_placement;

  logic                  s3_delete;
  logic [31:0]           s3_neighbor;
  logic [7:0]            s3_base;
  logic [3:0]            s3_size;
  logic                  window_match;
  logic                  window_free;
  logic                  window_free_tombstone;
  logic [1:0]            window_bank;
  logic [7:0]            window_row;
  logic [127:0]          window_data;

  logic                  run_free_found;
  logic [7:0]            run_free;
  logic                  buddy_free;
  logic                  allocate_run;

  logic                  rehash_start;
  logic                  rehash_defer;
  logic [ENTRY_BITS-1:0] rehash_entry;
  logic [7:0]            rehash_index;
  logic [12:0]           rehash_live;
  logic                  rehash_release;
  logic                  rehash_active;
  logic                  rehash_released;
  logic                  group_pending;
  logic                  final_pending;
  logic [ENTRY_BITS-1:0] rehash_owner;
  logic                  rerun_request;
  logic [7:0]            rehash_directory_index;
  dir_entry_t            rehash_directory_word;
  logic                  rehash_bank_read;
  logic                  rehash_bank_capture;
  logic                  rehash_bank_write;
  logic [7:0]            rehash_bank_row;
  logic [511:0]          rehash_bank_data;
  logic [511:0]          bank_rows;

  logic                  response_valid;
  slice_rsp_t            response;
  logic                  response_dropped;
  logic                  directory_write;
  logic                  inline_write;
  logic [7:0]            s4_index;
  dir_entry_t            s4_directory;
  logic [127:0]          s4_row;
  logic                  bank_write;
  logic                  bank_convert;
  logic [1:0]            s4_bank;
  logic [7:0]            s4_bank_row;
  logic [47:0]           s4_placement;
  logic [31:0]           s4_neighbor;
  logic                  s5_busy;
  logic                  retire_response;
  logic [ENTRY_BITS-1:0] retire_response_entry;
  logic                  retire_write;
  logic [ENTRY_BITS-1:0] retire_write_entry;
  logic                  pipeline_idle;

  logic                  response_send;
  slice_rsp_t            response_send_data;
  logic                  response_queue_empty;
  logic                  slice_idle;

  // --------------------------------------------------------------------------
  // Ingress and issue
  // --------------------------------------------------------------------------
  ase_ingress_queue u_ingress (
    .clk        (clk_core),
    .reset      (reset),
    .lane_valid (lane_valid),
    .lane0      (lane0),
    .lane1      (lane1),
    .head_valid (head_valid),
    .head       (head),
    .pop        (allocate),
    .empty      (ingress_empty)
  );

  ase_hazard_tracker #(
    .IN_FLIGHT  (IN_FLIGHT),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_tracker (
    .clk                   (clk_core),
    .reset                 (reset),
    .head                  (head),
    .head_blocked          (head_blocked),
    .full                  (table_full),
    .free_entry            (free_entry),
    .allocate              (allocate),
    .allocate_waiting      (allocate_waiting),
    .ready_valid           (ready_valid),
    .ready_entry           (ready_entry),
    .ready_op              (ready_op),
    .ready_issue           (issue_ready),
    .rerun_request         (rerun_request),
    .rerun_entry           (rehash_owner),
    .retire_response       (retire_response),
    .retire_response_entry (retire_response_entry),
    .retire_write          (retire_write),
    .retire_write_entry    (retire_write_entry),
    .rehash_start          (rehash_start),
    .rehash_defer          (rehash_defer),
    .rehash_start_entry    (rehash_entry),
    .rehash_done           (final_take),
    .rehash_released       (rehash_released),
    .empty                 (tracker_empty)
  );

  ase_issue_control #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH),
    .WAIT_LIMIT     (WAIT_LIMIT)
  ) u_issue (
    .clk              (clk_core),
    .reset            (reset),
    .head_valid       (head_valid),
    .head_blocked     (head_blocked),
    .head_update      (head.opcode != OP_PROBE[1:0]),
    .table_full       (table_full),
    .ready_valid      (ready_valid),
    .ready_update     (ready_op.opcode != OP_PROBE[1:0]),
    .sweep_active     (sweep_active),
    .group_pending    (group_pending),
    .final_pending    (final_pending),
    .response_sent    (response_send),
    .response_dropped (response_dropped),
    .issue_ready      (issue_ready),
    .issue_head       (issue_head),
    .allocate         (allocate),
    .allocate_waiting (allocate_waiting),
    .group_take       (group_take),
    .final_take       (final_take),
    .idle             (responses_idle)
  );

  // The directory and inline rows of the candidate are read whether or not
  // it issues, to keep the hazard check off the macro address path.
  assign issue     = issue_ready | issue_head;
  assign candidate_index = ready_valid ? ready_op.index : head.index;

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  ase_init_sweep u_sweep (
    .clk         (clk_core),
    .reset       (reset),
    .clear       (clear),
    .active      (sweep_active),
    .active_next (sweep_active_next),
    .row         (sweep_row)
  );

  // --------------------------------------------------------------------------
  // Directory and inline store
  // --------------------------------------------------------------------------
  ase_directory_unit u_directory (
    .clk          (clk_core),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .update_write (directory_write),
    .update_index (s4_index),
    .update_word  (s4_directory),
    .rehash_write (final_take),
    .rehash_index (rehash_directory_index),
    .rehash_word  (rehash_directory_word),
    .read_enable  (ready_valid | head_valid),
    .read_index   (candidate_index),
    .read_word    (directory_word)
  );

  ase_inline_unit u_inline (
    .clk          (clk_core),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .write_enable (inline_write),
    .write_index  (s4_index),
    .write_row    (s4_row),
    .read_enable  (ready_valid | head_valid),
    .read_index   (candidate_index),
    .s1_valid     (s1_valid),
    .s1_neighbor  (s1_neighbor),
    .s2_valid     (s2_valid),
    .s2_insert    (s2_insert),
    .s2_delete    (s2_delete),
    .s2_neighbor  (s2_neighbor),
    .s2_live      (s2_live),
    .s3_found     (inline_found),
    .s3_row       (inline_row),
    .s3_placement (inline_placement)
  );

  // --------------------------------------------------------------------------
  // Operation stages
  // --------------------------------------------------------------------------
  ase_op_pipeline #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_pipeline (
    .clk                   (clk_core),
    .reset                 (reset),
    .issue                 (issue),
    .issue_op              (issue_ready ? ready_op : head),
    .issue_entry           (issue_ready ? ready_entry : free_entry),
    .issue_rerun           (issue_ready & rerun_request),
    .s1_valid              (s1_valid),
    .s1_neighbor           (s1_neighbor),
    .directory_word        (directory_word[39:0]),
    .s2_valid              (s2_valid),
    .s2_insert             (s2_insert),
    .s2_delete             (s2_delete),
    .s2_neighbor           (s2_neighbor),
    .s2_live               (s2_live),
    .inline_found          (inline_found),
    .inline_row            (inline_row),
    .inline_placement      (inline_placement),
    .window_match          (window_match),
    .window_free           (window_free),
    .window_free_tombstone (window_free_tombstone),
    .window_bank           (window_bank),
    .window_row            (window_row),
    .window_data           (window_data),
    .run_free_found        (run_free_found),
    .run_free              (run_free),
    .buddy_free            (buddy_free),
    .rehash_active         (rehash_active),
    .s3_delete             (s3_delete),
    .s3_neighbor           (s3_neighbor),
    .s3_base               (s3_base),
    .s3_size               (s3_size),
    .allocate_run          (allocate_run),
    .rehash_start          (rehash_start),
    .rehash_defer          (rehash_defer),
    .rehash_entry          (rehash_entry),
    .rehash_index          (rehash_index),
    .rehash_live           (rehash_live),
    .rehash_release        (rehash_release),
    .response_valid        (response_valid),
    .response              (response),
    .response_dropped      (response_dropped),
    .directory_write       (directory_write),
    .inline_write          (inline_write),
    .s4_index              (s4_index),
    .s4_directory          (s4_directory),
    .s4_row                (s4_row),
    .bank_write            (bank_write),
    .bank_convert          (bank_convert),
    .s4_bank               (s4_bank),
    .s4_bank_row           (s4_bank_row),
    .s4_placement          (s4_placement),
    .s4_neighbor           (s4_neighbor),
    .retire_response       (retire_response),
    .retire_response_entry (retire_response_entry),
    .retire_write          (retire_write),
    .retire_write_entry    (retire_write_entry),
    .idle                  (pipeline_idle)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  ase_probe_pipeline u_probe (
    .clk               (clk_core),
    .reset             (reset),
    .s1_valid          (s1_valid),
    .s1_neighbor       (s1_neighbor),
    .s1_mode           (directory_word.mode),
    .s1_base           (directory_word.base),
    .s1_size           (directory_word.size),
    .s2_neighbor       (s2_neighbor),
    .s3_delete         (s3_delete),
    .s3_neighbor       (s3_neighbor),
    .s3_match          (window_match),
    .s3_free           (window_free),
    .s3_free_tombstone (window_free_tombstone),
    .s3_target_bank    (window_bank),
    .s3_target_row     (window_row),
    .s3_target_data    (window_data),
    .s4_write          (bank_write),
    .s4_convert        (bank_convert),
    .s4_bank           (s4_bank),
    .s4_row            (s4_bank_row),
    .s4_data           (s4_row),
    .s4_placement      (s4_placement),
    .s4_neighbor       (s4_neighbor),
    .s5_busy           (s5_busy),
    .rehash_read       (rehash_bank_read),
    .rehash_capture    (rehash_bank_capture),
    .rehash_write      (rehash_bank_write),
    .rehash_row        (rehash_bank_row),
    .rehash_data       (rehash_bank_data),
    .bank_rows         (bank_rows)
  );

  ase_run_allocator u_allocator (
    .clk        (clk_core),
    .reset      (reset),
    .clear      (clear),
    .table_base (s3_base),
    .table_size (s3_size),
    .free_found (run_free_found),
    .free_run   (run_free),
    .buddy_free (buddy_free),
    .allocate   (allocate_run),
    .mark_buddy (rehash_start)
  );

  ase_rehash_engine #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_rehash (
    .clk             (clk_core),
    .reset           (reset),
    .start           (rehash_start),
    .start_entry     (rehash_entry),
    .start_index     (rehash_index),
    .start_base      (s3_base),
    .start_size      (s3_size),
    .start_live      (rehash_live),
    .release_owner   (rehash_release),
    .group_pending   (group_pending),
    .final_pending   (final_pending),
    .group_take      (group_take),
    .final_take      (final_take),
    .active          (rehash_active),
    .released        (rehash_released),
    .owner           (rehash_owner),
    .rerun_request   (rerun_request),
    .rerun_issue     (issue_ready & rerun_request),
    .directory_index (rehash_directory_index),
    .directory_word  (rehash_directory_word),
    .bank_read       (rehash_bank_read),
    .bank_capture    (rehash_bank_capture),
    .bank_write      (rehash_bank_write),
    .bank_row        (rehash_bank_row),
    .bank_write_data (rehash_bank_data),
    .bank_rows       (bank_rows)
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  ase_response_queue #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_responses (
    .clk           (clk_core),
    .reset         (reset),
    .push          (response_valid),
    .push_data     (response),
    .credit_return (credit_return),
    .send          (response_send),
    .send_data     (response_send_data),
    .empty         (response_queue_empty)
  );

  assign slice_idle = ingress_empty & tracker_empty & pipeline_idle & ~s5_busy & responses_idle
                    & response_queue_empty & ~rehash_active & ~sweep_active;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // These take rst_n from the pin and clear at the first edge of a reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
      resp_valid  <= 1'b0;
      resp_data   <= '0;
      ctl_ready   <= 1'b0;
      ctl_idle    <= 1'b0;
    end else begin
      disp_credit <= allocate;
      resp_valid  <= response_send;
      resp_data   <= response_send ? response_send_data : '0;
      ctl_ready   <= ~sweep_active_next;
      ctl_idle    <= slice_idle;
    end
  end

  assign scan_out = 4'b0000;

endmodule
