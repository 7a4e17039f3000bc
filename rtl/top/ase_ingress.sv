// ============================================================================
// ase_ingress.sv
// Operation input register with two-beat skid buffer
// ============================================================================

module ase_ingress
  import ase_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             accept,

  input  logic             op_valid,
  input  logic [255:0]     op_data,
  output logic             ready,

  input  logic [1:0]       lane_done,
  output logic [1:0]       lane_pending,
  output logic [1:0]       lane_config,
  output logic [1:0]       lane_write,
  output logic [1:0][1:0]  lane_opcode,
  output logic [1:0][15:0] lane_tag,
  output logic [1:0][31:0] lane_vertex,
  output logic [1:0][31:0] lane_neighbor,
  output logic [1:0]       lane_data_bit,
  output logic             empty,

  output logic [1:0]       next_pending,
  output logic [1:0]       next_dispatch,
  output logic [1:0]       next_error,
  output logic [1:0][7:0]  next_slice,
  output logic             next_same_slice
);

  typedef struct packed {
    logic [1:0]       dispatch;
    logic [1:0]       config_op;
    logic [1:0]       error;
    logic [1:0]       write;
    logic [1:0][7:0]  slice;
    logic             same_slice;
    logic [1:0][1:0]  opcode;
    logic [1:0][15:0] tag;
    logic [1:0][31:0] vertex;
    logic [1:0][31:0] neighbor;
    logic [1:0]       data_bit;
  } beat_t;

  // --------------------------------------------------------------------------
  // Lane decode of the incoming beat
  // --------------------------------------------------------------------------
  beat_t      incoming;
  logic [1:0] incoming_live;
  logic       unused_reserved;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0] opcode;

    assign opcode                  = op_data[128 * lane +: 4];
    assign incoming.tag[lane]      = op_data[128 * lane + 16 +: 16];
    assign incoming.vertex[lane]   = op_data[128 * lane + 32 +: 32];
    assign incoming.neighbor[lane] = op_data[128 * lane + 64 +: 32];
    assign incoming.data_bit[lane] = op_data[128 * lane + 96];
    assign incoming.opcode[lane]   = opcode[1:0];
    assign incoming.write[lane]    = (opcode == OP_CFG_WRITE);
    assign incoming_live[lane]     = (opcode != OP_NOP);

    ase_lane_decode u_decode (
      .opcode       (opcode),
      .vertex       (incoming.vertex[lane]),
      .neighbor     (incoming.neighbor[lane]),
      .is_dispatch  (incoming.dispatch[lane]),
      .is_config    (incoming.config_op[lane]),
      .is_error     (incoming.error[lane]),
      .slice_select (incoming.slice[lane])
    );
  end

  assign incoming.same_slice = (incoming.slice[0] == incoming.slice[1]);
  assign unused_reserved     = ^{op_data[255:225], op_data[143:132], op_data[127:97], op_data[15:4]};

  // --------------------------------------------------------------------------
  // Pending lanes of the input register and the skid register
  // --------------------------------------------------------------------------
  beat_t      main_beat;
  beat_t      skid_beat;
  logic [1:0] main_pending;
  logic [1:0] skid_pending;
  logic [1:0] incoming_pending;
  logic [1:0] main_remaining;
  logic [1:0] main_pending_next;
  logic [1:0] skid_pending_next;
  logic       main_free;
  logic       skid_valid;

  assign incoming_pending = {2{op_valid && ready}} & incoming_live;
  assign main_remaining   = main_pending & ~lane_done;
  assign main_free        = (main_remaining == '0);
  assign skid_valid       = (skid_pending != '0);

  always_comb begin
    if (main_free) begin
      main_pending_next = skid_valid ? skid_pending : incoming_pending;
      skid_pending_next = skid_valid ? incoming_pending : 2'b00;
    end else begin
      main_pending_next = main_remaining;
      skid_pending_next = skid_valid ? skid_pending : incoming_pending;
    end
  end

  assign next_pending = (reset || flush) ? 2'b00 : main_pending_next;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      skid_pending <= '0;
    end else begin
      skid_pending <= skid_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    main_pending <= next_pending;
  end

  // Ready is registered. The skid register takes the one beat that can
  // still arrive after the input register stalls.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= accept && (skid_pending_next == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Beat data
  // --------------------------------------------------------------------------
  beat_t main_next;

  always_comb begin
    if (!main_free) begin
      main_next = main_beat;
    end else if (skid_valid) begin
      main_next = skid_beat;
    end else begin
      main_next = incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= incoming;
    end
    main_beat <= main_next;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign lane_pending  = main_pending;
  assign lane_config   = main_beat.config_op;
  assign lane_write    = main_beat.write;
  assign lane_opcode   = main_beat.opcode;
  assign lane_tag      = main_beat.tag;
  assign lane_vertex   = main_beat.vertex;
  assign lane_neighbor = main_beat.neighbor;
  assign lane_data_bit = main_beat.data_bit;
  assign empty         = (main_pending == '0) && !skid_valid;

  assign next_dispatch   = main_next.dispatch;
  assign next_error      = main_next.error;
  assign next_slice      = main_next.slice;
  assign next_same_slice = main_next.same_slice;

endmodule
