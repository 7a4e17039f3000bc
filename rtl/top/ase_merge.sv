// ============================================================================
// ase_merge.sv
// Round-robin response merge and output register
// ============================================================================

module ase_merge
  import ase_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [SLICES-1:0]       slice_valid,
  input  logic [SLICES-1:0][52:0] slice_data,
  output logic [SLICES-1:0]       slice_pop,

  input  logic                    local_valid,
  input  rsp_lane_t               local_lane,
  output logic                    local_pop,

  output logic                    rsp_valid,
  output logic [255:0]            rsp_data,
  input  logic                    rsp_ready,

  output logic                    empty
);

  localparam int SOURCES = SLICES + 1;

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] value);
    return value & (~value + SOURCES'(1));
  endfunction

  function automatic rsp_lane_t slice_lane(input logic [2:0] slice, input slice_rsp_t response);
    rsp_lane_t lane;
    lane        = '0;
    lane.status = {1'b0, response.status};
    lane.tag    = response.tag;
    lane.vertex = {21'b0, vertex_of(slice, response.index)};
    lane.data   = {3'b0, response.tomb, 3'b0, response.live};
    return lane;
  endfunction

  // --------------------------------------------------------------------------
  // Two grants in round-robin order
  // --------------------------------------------------------------------------
  logic               skid_valid;
  logic               fire;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] mask_q;
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] rest;
  logic [SOURCES-1:0] rest_upper;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0] second;
  logic [SOURCES-1:0] grant0;
  logic [SOURCES-1:0] grant1;
  logic [SOURCES-1:0] last;

  assign request    = {local_valid, slice_valid};
  assign upper      = request & mask_q;
  assign first      = (upper != '0) ? lowest(upper) : lowest(request);
  assign rest       = request & ~first;
  assign rest_upper = rest & mask_q;
  assign second     = (rest_upper != '0) ? lowest(rest_upper) : lowest(rest);

  // The merge fills a beat only while the skid register is free, so its
  // decision never depends on rsp_ready.
  assign fire   = !skid_valid && (request != '0);
  assign grant0 = fire ? first : '0;
  assign grant1 = fire ? second : '0;
  assign last   = (grant1 != '0) ? grant1 : grant0;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_q <= '0;
    end else if (fire) begin
      mask_q <= ~(last | (last - SOURCES'(1)));
    end
  end

  assign slice_pop = grant0[SLICES-1:0] | grant1[SLICES-1:0];
  assign local_pop = grant0[SLICES] | grant1[SLICES];

  // --------------------------------------------------------------------------
  // Lane selection and format
  // --------------------------------------------------------------------------
  slice_rsp_t [1:0] selected;
  logic [1:0][2:0]  selected_slice;
  rsp_lane_t  [1:0] lane;

  always_comb begin
    selected       = '0;
    selected_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant0[slice]) begin
        selected[0]       = selected[0] | slice_rsp_t'(slice_data[slice]);
        selected_slice[0] = selected_slice[0] | 3'(slice);
      end
      if (grant1[slice]) begin
        selected[1]       = selected[1] | slice_rsp_t'(slice_data[slice]);
        selected_slice[1] = selected_slice[1] | 3'(slice);
      end
    end
  end

  assign lane[0] = grant0[SLICES] ? local_lane : slice_lane(selected_slice[0], selected[0]);
  assign lane[1] = grant1[SLICES] ? local_lane : slice_lane(selected_slice[1], selected[1]);

  // --------------------------------------------------------------------------
  // Output register and skid register
  // --------------------------------------------------------------------------
  logic         take;
  logic [255:0] skid_data;

  assign take = !rsp_valid || rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        rsp_valid <= skid_valid || fire;
      end
      skid_valid <= !take && (skid_valid || fire);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rsp_data <= skid_valid ? skid_data : lane;
    end
    if (fire) begin
      skid_data <= lane;
    end
  end

  assign empty = !rsp_valid && !skid_valid;

endmodule
