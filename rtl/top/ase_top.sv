// ============================================================================
// ase_top.sv
// Top level of the adjacency-set engine
// ============================================================================

module ase_top
  import ase_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         op_valid,
  input  logic [255:0] op_data,
  output logic         op_ready,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  input  logic         rsp_ready,
  input  logic         pm_off_req,
  input  logic         pm_power_good,
  output logic         pm_ready_off,
  input  logic         clk_dma,
  input  logic         rst_dma_n,
  input  logic         dma_i_valid,
  input  logic [511:0] dma_i_data,
  output logic         dma_o_valid,
  output logic [511:0] dma_o_data,
  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and synchronizers
  // --------------------------------------------------------------------------
  logic core_reset;
  logic dma_reset;
  logic off_request;
  logic power_good;

  ase_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset_sync    (core_reset)
  );

  ase_reset_sync u_dma_reset_sync (
    .clk           (clk_dma),
    .reset_n_async (rst_dma_n),
    .reset_sync    (dma_reset)
  );

  // The power-control synchronizers have no reset. pm_ready_off then follows
  // pm_off_req through a core reset as well.
  ase_sync u_off_request_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (pm_off_req),
    .sync_out (off_request)
  );

  ase_sync u_power_good_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (pm_power_good),
    .sync_out (power_good)
  );

  // --------------------------------------------------------------------------
  // Power sequencer
  // --------------------------------------------------------------------------
  logic accept_next;
  logic next_run;
  logic run;
  logic isolate;
  logic slice_reset_n;
  logic slice_clock_enable;
  logic fault_set;
  logic response_flush;
  logic drained;
  logic slices_ready;

  ase_power_seq u_power_seq (
    .clk           (clk_core),
    .reset         (core_reset),
    .off_request   (off_request),
    .power_good    (power_good),
    .drained       (drained),
    .slices_ready  (slices_ready),
    .accept_next   (accept_next),
    .next_run      (next_run),
    .run           (run),
    .isolate       (isolate),
    .slice_reset_n (slice_reset_n),
    .clock_enable  (slice_clock_enable),
    .ready_off     (pm_ready_off),
    .fault_set     (fault_set)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic             ingress_ready;
  logic             ingress_empty;
  logic [1:0]       lane_done;
  logic [1:0]       lane_pending;
  logic [1:0]       lane_config;
  logic [1:0]       lane_write;
  logic [1:0][1:0]  lane_opcode;
  logic [1:0][15:0] lane_tag;
  logic [1:0][31:0] lane_vertex;
  logic [1:0][31:0] lane_neighbor;
  logic [1:0]       lane_data_bit;
  logic [1:0]       next_pending;
  logic [1:0]       next_dispatch;
  logic [1:0]       next_error;
  logic [1:0][7:0]  next_slice;
  logic             next_same_slice;

  ase_ingress u_ingress (
    .clk             (clk_core),
    .reset           (core_reset),
    .flush           (!run),
    .accept          (accept_next),
    .op_valid        (op_valid),
    .op_data         (op_data),
    .ready           (ingress_ready),
    .lane_done       (lane_done),
    .lane_pending    (lane_pending),
    .lane_config     (lane_config),
    .lane_write      (lane_write),
    .lane_opcode     (lane_opcode),
    .lane_tag        (lane_tag),
    .lane_vertex     (lane_vertex),
    .lane_neighbor   (lane_neighbor),
    .lane_data_bit   (lane_data_bit),
    .empty           (ingress_empty),
    .next_pending    (next_pending),
    .next_dispatch   (next_dispatch),
    .next_error      (next_error),
    .next_slice      (next_slice),
    .next_same_slice (next_same_slice)
  );

  // No beat is taken in the cycle in which the synchronized reset asserts
  assign op_ready = ingress_ready && !core_reset;

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  logic [SLICES-1:0][1:0] disp_valid;
  logic [SLICES-1:0]      disp_credit;
  logic [SLICES-1:0]      ctl_ready;
  logic [SLICES-1:0]      ctl_idle;
  logic [SLICES-1:0]      response_arrived;
  logic                   config_done;
  logic                   config_head;
  logic                   config_lane;
  logic                   local_room;
  logic                   next_local_room;
  logic [1:0]             error_push;
  logic                   slices_quiet;
  disp_lane_t             disp_lane0;
  disp_lane_t             disp_lane1;

  ase_dispatch u_dispatch (
    .clk              (clk_core),
    .reset            (core_reset),
    .slice_reset      (!slice_reset_n),
    .run              (run),
    .next_run         (next_run),
    .lane_pending     (lane_pending),
    .lane_config      (lane_config),
    .lane_done        (lane_done),
    .next_pending     (next_pending),
    .next_dispatch    (next_dispatch),
    .next_error       (next_error),
    .next_slice       (next_slice),
    .next_same_slice  (next_same_slice),
    .config_done      (config_done),
    .config_head      (config_head),
    .config_lane      (config_lane),
    .next_local_room  (next_local_room),
    .error_push       (error_push),
    .disp_valid       (disp_valid),
    .disp_credit      (disp_credit),
    .ctl_ready        (ctl_ready),
    .ctl_idle         (ctl_idle),
    .response_arrived (response_arrived),
    .slices_ready     (slices_ready),
    .slices_quiet     (slices_quiet)
  );

  // Broadcast lanes, straight from the input register
  assign disp_lane0.opcode   = lane_opcode[0];
  assign disp_lane0.tag      = lane_tag[0];
  assign disp_lane0.index    = index_of(lane_vertex[0][10:0]);
  assign disp_lane0.neighbor = lane_neighbor[0];
  assign disp_lane1.opcode   = lane_opcode[1];
  assign disp_lane1.tag      = lane_tag[1];
  assign disp_lane1.index    = index_of(lane_vertex[1][10:0]);
  assign disp_lane1.neighbor = lane_neighbor[1];

  // --------------------------------------------------------------------------
  // Configuration registers and barrier
  // --------------------------------------------------------------------------
  // A power fault drops every response that the top holds at the edge after
  // it is reported, as a core reset does. The barrier, the local queue, the
  // merge and the response buffers are emptied at that one edge, so that
  // none of them loads from another that is being emptied.
  assign response_flush = core_reset || fault_set;

  logic      buffers_empty;
  logic      local_empty;
  logic      ack_push;
  rsp_lane_t ack_lane;
  logic      ctl_clear;

  ase_config u_config (
    .clk             (clk_core),
    .reset           (core_reset),
    .flush           (!run || fault_set),
    .fault_set       (fault_set),
    .config_head     (config_head),
    .config_write    (lane_write[config_lane]),
    .config_address  (lane_neighbor[config_lane][7:0]),
    .config_data_bit (lane_data_bit[config_lane]),
    .config_tag      (lane_tag[config_lane]),
    .config_done     (config_done),
    .slices_quiet    (slices_quiet),
    .buffers_empty   (buffers_empty),
    .slices_ready    (slices_ready),
    .local_room      (local_room),
    .local_empty     (local_empty),
    .ack_push        (ack_push),
    .ack_lane        (ack_lane),
    .ctl_clear       (ctl_clear)
  );

  // --------------------------------------------------------------------------
  // Responses of the top
  // --------------------------------------------------------------------------
  rsp_lane_t [1:0] error_lane;
  logic            local_push;
  rsp_lane_t       local_push_lane;
  logic            local_pop;
  logic            local_valid;
  rsp_lane_t       local_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : g_error
    always_comb begin
      error_lane[lane]        = '0;
      error_lane[lane].status = ST_ERROR;
      error_lane[lane].tag    = lane_tag[lane];
      error_lane[lane].vertex = lane_vertex[lane];
    end
  end

  // At most one of the three pushes occurs in a cycle. The dispatch takes
  // one error lane a cycle, and the barrier pushes its acknowledge only
  // while every lane around it is held.
  assign local_push = error_push[0] || error_push[1] || ack_push;

  always_comb begin
    if (ack_push) begin
      local_push_lane = ack_lane;
    end else if (error_push[0]) begin
      local_push_lane = error_lane[0];
    end else begin
      local_push_lane = error_lane[1];
    end
  end


  ase_local_queue u_local_queue (
    .clk        (clk_core),
    .reset      (response_flush),
    .push       (local_push),
    .push_lane  (local_push_lane),
    .room       (local_room),
    .next_room  (next_local_room),
    .pop        (local_pop),
    .head_valid (local_valid),
    .head_lane  (local_lane),
    .empty      (local_empty)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]       buffer_valid;
  logic [SLICES-1:0][52:0] buffer_data;
  logic [SLICES-1:0]       buffer_pop;
  logic [31:0]             slice_scan_out;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic        slice_clk;
    logic        slice_disp_credit;
    logic        slice_resp_valid;
    logic [52:0] slice_resp_data;
    logic        slice_ctl_ready;
    logic        slice_ctl_idle;
    logic [3:0]  slice_scan;
    logic        resp_valid;
    logic [52:0] resp_data;
    logic        resp_credit;
    logic [3:0]  scan_clamped;

    ase_clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (slice_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    ase_slice u_slice (
      .clk_core    (slice_clk),
      .rst_n       (slice_reset_n),
      .disp_valid  (disp_valid[slice]),
      .disp_lane0  (disp_lane0),
      .disp_lane1  (disp_lane1),
      .disp_credit (slice_disp_credit),
      .resp_valid  (slice_resp_valid),
      .resp_data   (slice_resp_data),
      .resp_credit (resp_credit),
      .ctl_clear   (ctl_clear),
      .ctl_ready   (slice_ctl_ready),
      .ctl_idle    (slice_ctl_idle),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4 * slice +: 4]),
      .scan_out    (slice_scan)
    );

    ase_clamp u_clamp (
      .isolate           (isolate),
      .scan_en           (scan_en),
      .slice_disp_credit (slice_disp_credit),
      .slice_resp_valid  (slice_resp_valid),
      .slice_resp_data   (slice_resp_data),
      .slice_ctl_ready   (slice_ctl_ready),
      .slice_ctl_idle    (slice_ctl_idle),
      .slice_scan_out    (slice_scan),
      .disp_credit       (disp_credit[slice]),
      .resp_valid        (resp_valid),
      .resp_data         (resp_data),
      .ctl_ready         (ctl_ready[slice]),
      .ctl_idle          (ctl_idle[slice]),
      .scan_out          (scan_clamped)
    );

    ase_response_buffer u_response_buffer (
      .clk         (clk_core),
      .reset       (response_flush || !slice_reset_n),
      .scan_en     (scan_en),
      .write_valid (resp_valid),
      .write_data  (resp_data),
      .arrived     (response_arrived[slice]),
      .pop         (buffer_pop[slice]),
      .head_valid  (buffer_valid[slice]),
      .head_data   (buffer_data[slice]),
      .resp_credit (resp_credit)
    );

    assign slice_scan_out[4 * slice +: 4] = scan_clamped;
  end

  assign buffers_empty = (buffer_valid == '0);

  // --------------------------------------------------------------------------
  // Response merge
  // --------------------------------------------------------------------------
  logic merge_empty;

  ase_merge u_merge (
    .clk         (clk_core),
    .reset       (response_flush),
    .slice_valid (buffer_valid),
    .slice_data  (buffer_data),
    .slice_pop   (buffer_pop),
    .local_valid (local_valid),
    .local_lane  (local_lane),
    .local_pop   (local_pop),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready),
    .empty       (merge_empty)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  assign drained = ingress_empty && slices_quiet && buffers_empty && local_empty && merge_empty;

  // --------------------------------------------------------------------------
  // DMA feed-through
  // --------------------------------------------------------------------------
  logic         dma_valid1;
  logic         dma_valid2;
  logic [511:0] dma_data1;
  logic [511:0] dma_data2;

  ase_dma_stage u_dma_stage1 (
    .clk       (clk_dma),
    .reset     (dma_reset),
    .scan_en   (scan_en),
    .in_valid  (dma_i_valid),
    .in_data   (dma_i_data),
    .out_valid (dma_valid1),
    .out_data  (dma_data1)
  );

  ase_dma_stage u_dma_stage2 (
    .clk       (clk_dma),
    .reset     (dma_reset),
    .scan_en   (scan_en),
    .in_valid  (dma_valid1),
    .in_data   (dma_data1),
    .out_valid (dma_valid2),
    .out_data  (dma_data2)
  );

  ase_dma_stage u_dma_stage3 (
    .clk       (clk_dma),
    .reset     (dma_reset),
    .scan_en   (scan_en),
    .in_valid  (dma_valid2),
    .in_data   (dma_data2),
    .out_valid (dma_o_valid),
    .out_data  (dma_o_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  logic [5:0] top_scan_out;
  logic       unused_scan;

  // The chains of the top are stitched by the flow. Until then their
  // outputs are tied low here.
  assign top_scan_out = '0;
  assign unused_scan  = ^scan_in[37:32];
  assign scan_out     = {top_scan_out, slice_scan_out} & {38{scan_en}};

endmodule
