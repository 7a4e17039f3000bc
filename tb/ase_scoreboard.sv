// ============================================================================
// ase_scoreboard.sv
// Response matching, ordering and barrier checks
// ============================================================================

package ase_scoreboard_pkg;

  import ase_pkg::*;
  import ase_ref_model_pkg::*;

  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "bench failed");
  endfunction

  typedef struct {
    logic [15:0]   tag;
    model_result_t expected;
    longint        order;
    longint        cycle;
    int            slice;
    int            index;
  } expectation_t;

  class ase_scoreboard;

    ase_ref_model model;

    expectation_t pending      [logic [15:0]];
    logic [15:0]  vertex_queue [int][$];
    longint       barrier_order[$];

    // Unanswered inserts that started a rehash, by slice, tag and index,
    // and those of them that wait for the rehash of another vertex
    int           rehash_open    [SLICES][logic [15:0]];
    int           rehash_waiting [SLICES][logic [15:0]];

    longint       next_order;
    bit           discard;
    bit           sets_lost;

    // Statistics for the tests
    longint       accepted_lanes;
    longint       answered_lanes;
    longint       status_count [16];
    longint       latency      [logic [15:0]];
    longint       sent_cycle   [logic [15:0]];
    bit           track        [logic [15:0]];
    bit           watch        [logic [15:0]];
    logic [3:0]   given_status [logic [15:0]];
    longint       clear_ack_cycles;

    function new(ase_ref_model model_handle);
      model            = model_handle;
      next_order       = 0;
      discard          = 1'b0;
      sets_lost        = 1'b0;
      accepted_lanes   = 0;
      answered_lanes   = 0;
      clear_ack_cycles = 0;
      foreach (status_count[j]) status_count[j] = 0;
    endfunction

    function int outstanding();
      return pending.num();
    endfunction

    function int rehashes_open(input int s);
      return rehash_open[s].num();
    endfunction

    // Every lane of the beat answers an operation that is still outstanding
    function bit answers_outstanding(input logic [255:0] beat);
      rsp_lane_t lanes [2];
      lanes[0] = beat[127:0];
      lanes[1] = beat[255:128];
      if (lanes[0].status == ST_NONE) return 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        if (lanes[lane].status != ST_NONE && !pending.exists(lanes[lane].tag)) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Every accepted operation not yet answered is lost
    function void flush();
      pending.delete();
      vertex_queue.delete();
      barrier_order.delete();
      foreach (rehash_open[s]) begin
        rehash_open[s].delete();
        rehash_waiting[s].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Operation beat transferred
    // ------------------------------------------------------------------------
    function void on_transfer(input logic [255:0] beat, input longint cycle);
      if (discard) return;
      for (int lane = 0; lane < 2; lane++) begin
        logic [127:0]  bits;
        op_lane_t      fields;
        expectation_t  entry;
        bits   = beat[128 * lane +: 128];
        fields = bits;
        if (classify(bits) == LANE_NOP) continue;
        if (pending.exists(fields.tag)) begin
          bench_fail($sformatf("cycle %0d: test reuses tag %04h while it is outstanding", cycle, fields.tag));
        end
        entry.tag      = fields.tag;
        entry.expected = model.apply(bits);
        entry.order    = next_order++;
        entry.cycle    = cycle;
        entry.slice    = int'(slice_of(fields.vertex[10:0]));
        entry.index    = int'(index_of(fields.vertex[10:0]));
        if (model.problem != "") bench_fail($sformatf("cycle %0d: %s", cycle, model.problem));
        if (entry.expected.needs_runs) check_runs_order(entry, cycle);
        if (entry.expected.started_rehash) begin
          foreach (rehash_open[entry.slice][tag]) begin
            if (rehash_open[entry.slice][tag] != entry.index) rehash_waiting[entry.slice][fields.tag] = entry.index;
          end
          rehash_open[entry.slice][fields.tag] = entry.index;
        end
        if (entry.expected.kind == LANE_VERTEX) vertex_queue[int'(fields.vertex)].push_back(fields.tag);
        if (entry.expected.kind == LANE_CONFIG) barrier_order.push_back(entry.order);
        pending[fields.tag] = entry;
        if (watch.exists(fields.tag)) begin
          given_status[fields.tag] = entry.expected.status;
          watch.delete(fields.tag);
        end
        accepted_lanes++;
      end
    endfunction

    // An insert that waits for the rehash engine checks its buddy only when
    // it runs again, so a later insert of another vertex that takes runs can
    // resolve ahead of it. The model applies lanes in transfer order and
    // cannot predict either status then, so no test may send one.
    function void check_runs_order(input expectation_t entry, input longint cycle);
      foreach (rehash_waiting[entry.slice][tag]) begin
        if (rehash_waiting[entry.slice][tag] != entry.index) begin
          bench_fail($sformatf("cycle %0d: test construction: tag %04h needs runs in slice %0d while tag %04h %s",
                               cycle, entry.tag, entry.slice, tag, "waits for the rehash engine"));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Response beat transferred
    // ------------------------------------------------------------------------
    function void on_response(input logic [255:0] beat, input longint cycle);
      rsp_lane_t lanes [2];
      lanes[0] = beat[127:0];
      lanes[1] = beat[255:128];
      if (discard) return;

      // Beat format
      if (lanes[0].status == ST_NONE) bench_fail($sformatf("cycle %0d: response beat with lane 0 empty", cycle));
      for (int lane = 0; lane < 2; lane++) begin
        if (lanes[lane].status == ST_NONE) begin
          if (beat[128 * lane +: 128] != '0) begin
            bench_fail($sformatf("cycle %0d: empty response lane %0d is not all zero: %032h", cycle, lane,
                                 beat[128 * lane +: 128]));
          end
          continue;
        end
        if (lanes[lane].reserved_low != '0 || lanes[lane].reserved_high != '0) begin
          bench_fail($sformatf("cycle %0d: response lane %0d reserved bits set: %032h", cycle, lane,
                               beat[128 * lane +: 128]));
        end
        check_lane(lanes[lane], lane, cycle);
      end
    endfunction

    function void check_lane(input rsp_lane_t lane, input int position, input longint cycle);
      expectation_t entry;
      if (!pending.exists(lane.tag)) begin
        bench_fail($sformatf("cycle %0d: response lane %0d with unknown tag %04h (status %0d vertex %0d)",
                             cycle, position, lane.tag, lane.status, lane.vertex));
      end
      entry = pending[lane.tag];
      if (lane.status != entry.expected.status || lane.vertex != entry.expected.vertex ||
          lane.data != entry.expected.data) begin
        string answered;
        string expected;
        answered = $sformatf("cycle %0d: tag %04h answered status %0d vertex %0d data %08h", cycle, lane.tag,
                             lane.status, lane.vertex, lane.data);
        expected = $sformatf("expected status %0d vertex %0d data %08h (transferred at cycle %0d)",
                             entry.expected.status, entry.expected.vertex, entry.expected.data, entry.cycle);
        bench_fail({answered, ", ", expected});
      end

      case (entry.expected.kind)
        LANE_VERTEX: begin
          int vertex;
          vertex = int'(entry.expected.vertex);
          if (vertex_queue[vertex].size() == 0 || vertex_queue[vertex][0] != lane.tag) begin
            bench_fail($sformatf("cycle %0d: tag %04h of vertex %0d answered ahead of tag %04h", cycle,
                                 lane.tag, vertex, vertex_queue[vertex][0]));
          end
          void'(vertex_queue[vertex].pop_front());
          if (vertex_queue[vertex].size() == 0) vertex_queue.delete(vertex);
          if (barrier_order.size() > 0 && barrier_order[0] < entry.order) begin
            bench_fail($sformatf("cycle %0d: tag %04h answered before the CFG_ACK of an older barrier",
                                 cycle, lane.tag));
          end
          if (rehash_open[entry.slice].exists(lane.tag)) rehash_open[entry.slice].delete(lane.tag);
          if (rehash_waiting[entry.slice].exists(lane.tag)) rehash_waiting[entry.slice].delete(lane.tag);
        end
        LANE_CONFIG: begin
          foreach (pending[tag]) begin
            if (pending[tag].expected.kind != LANE_ERROR && pending[tag].order < entry.order) begin
              bench_fail($sformatf("cycle %0d: CFG_ACK tag %04h ahead of the older operation tag %04h",
                                   cycle, lane.tag, tag));
            end
          end
          void'(barrier_order.pop_front());
          if (entry.expected.is_clear) begin
            clear_ack_cycles = cycle - entry.cycle;
            if (clear_ack_cycles < 256) begin
              bench_fail($sformatf("cycle %0d: CLEAR acknowledged %0d cycles after transfer, before the sweep",
                                   cycle, clear_ack_cycles));
            end
          end
        end
        default: ;
      endcase

      if (track.exists(lane.tag)) begin
        latency[lane.tag]    = cycle - entry.cycle;
        sent_cycle[lane.tag] = entry.cycle;
      end
      status_count[lane.status]++;
      answered_lanes++;
      pending.delete(lane.tag);
    endfunction

  endclass

endpackage
