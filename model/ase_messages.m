-- ============================================================================
-- ase_messages.m
-- Host, top and slice messages with power sequence
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLICES          : 2;
  TAGS            : 3;
  DISP_CREDITS    : 2;
  RSP_CREDITS     : 1;
  INPUT_DEPTH     : 2;
  RESPONSE_DEPTH  : 1;
  TOP_QUEUE_DEPTH : 1;
  VALUES          : 2;

-- ----------------------------------------------------------------------------
-- Rule variants
-- ----------------------------------------------------------------------------
-- Each switch at true takes out one rule that the checks showed to be
-- needed, and the model then reports the counterexample behind it.
  STALE_CTL_READY       : false;
  KEEP_OUTPUT_AT_FAULT  : false;
  SHORT_OFF_REQUEST_LOW : false;
  DISCARD_UNTIL_READY   : false;
  STRICT_ERROR_ORDER    : false;

type
  slice_t    : scalarset(SLICES);
  tag_t      : scalarset(TAGS);
  value_t    : 0 .. VALUES - 1;
  kind_t     : enum { KIND_UPDATE, KIND_CLEAR, KIND_INVALID };
  status_t   : enum { STATUS_DONE, STATUS_ERROR, STATUS_ACK };
  power_t    : enum { ON, DRAIN, OFF, WAKE, RELEASE, INIT };
  clear_t    : enum { CLEAR_IDLE, CLEAR_SWEEP };

  lane_t : record
    kind   : kind_t;
    tag    : tag_t;
    vertex : slice_t;
    expect : value_t;
  end;

  response_t : record
    status : status_t;
    tag    : tag_t;
    corrupt  : boolean;
  end;

  slice_state_t : record
    queue       : array [0 .. DISP_CREDITS - 1] of lane_t;
    queue_count : 0 .. DISP_CREDITS;
    done        : array [0 .. RESPONSE_DEPTH - 1] of response_t;
    done_count  : 0 .. RESPONSE_DEPTH;
    rsp_credits : 0 .. RSP_CREDITS;
    value       : value_t;
    sweeping    : boolean;
  end;

  top_slice_t : record
    credits      : 0 .. DISP_CREDITS;
    outstanding  : 0 .. DISP_CREDITS + RESPONSE_DEPTH + RSP_CREDITS;
    buffer       : array [0 .. RSP_CREDITS - 1] of response_t;
    buffer_count : 0 .. RSP_CREDITS;
    clear_wire   : boolean;
  end;

  host_op_t : record
    live     : boolean;
    kind     : kind_t;
    vertex   : slice_t;
    answered : boolean;
  end;

var
  -- slices and the top's state for each
  slice        : array [slice_t] of slice_state_t;
  link         : array [slice_t] of top_slice_t;

  -- top
  input        : array [0 .. INPUT_DEPTH - 1] of lane_t;
  input_count  : 0 .. INPUT_DEPTH;
  clear_phase  : clear_t;
  top_queue    : array [0 .. TOP_QUEUE_DEPTH - 1] of response_t;
  top_count    : 0 .. TOP_QUEUE_DEPTH;
  output       : response_t;
  output_valid : boolean;

  -- power sequencer
  power        : power_t;
  off_sync     : boolean;
  good_sync    : boolean;
  ready_off    : boolean;

  -- regulator
  off_req      : boolean;
  power_good   : boolean;
  planned_cut  : boolean;

  -- host
  host         : array [tag_t] of host_op_t;
  order        : array [0 .. TAGS - 1] of tag_t;
  order_count  : 0 .. TAGS;
  expected     : array [slice_t] of value_t;
  discarding   : boolean;
  settled      : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function ctl_ready(s : slice_t) : boolean;
begin
  return (power = INIT | power = ON | power = DRAIN) & !slice[s].sweeping;
end;

function clamped() : boolean;
begin
  return power = OFF | power = WAKE;
end;

function slice_dead() : boolean;
begin
  return !power_good & !clamped();
end;

function next_value(v : value_t) : value_t;
begin
  if v = VALUES - 1 then return 0; else return v + 1; end;
end;

function drained() : boolean;
begin
  if input_count != 0 | top_count != 0 | output_valid | clear_phase != CLEAR_IDLE then
    return false;
  end;
  for s : slice_t do
    if link[s].outstanding != 0 | link[s].buffer_count != 0 then
      return false;
    end;
    if !slice_dead() & (slice[s].queue_count != 0 | slice[s].done_count != 0) then
      return false;
    end;
  end;
  return true;
end;

function at_rest() : boolean;
begin
  return (forall t : tag_t do !host[t].live end)
         & (off_req -> (power = OFF & ready_off))
         & (!off_req -> power = ON);
end;

procedure order_remove(t : tag_t);
var found : boolean;
begin
  found := false;
  for i := 0 to TAGS - 2 do
    if i < order_count & order[i] = t then found := true; end;
    if found & i + 1 < order_count then order[i] := order[i + 1]; end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure host_retire(t : tag_t);
begin
  order_remove(t);
  undefine host[t];
  host[t].live := false;
end;

-- Transfer order of two open operations
function older_than(a : tag_t; t : tag_t) : boolean;
var seen_a : boolean;
begin
  seen_a := false;
  for i := 0 to TAGS - 1 do
    if i < order_count then
      if order[i] = t then return seen_a; end;
      if order[i] = a then seen_a := true; end;
    end;
  end;
  return false;
end;

procedure reset_slice(s : slice_t);
begin
  undefine slice[s].queue;
  undefine slice[s].done;
  slice[s].queue_count := 0;
  slice[s].done_count  := 0;
  slice[s].rsp_credits := RSP_CREDITS;
  slice[s].value       := 0;
  slice[s].sweeping    := true;
  undefine link[s].buffer;
  link[s].credits      := DISP_CREDITS;
  link[s].outstanding  := 0;
  link[s].buffer_count := 0;
  link[s].clear_wire   := false;
end;

procedure lose_operations(clear_output : boolean);
begin
  for s : slice_t do
    reset_slice(s);
    expected[s] := 0;
  end;
  undefine input;
  input_count := 0;
  clear_phase := CLEAR_IDLE;
  if clear_output then
    undefine top_queue;
    top_count := 0;
    undefine output;
    output_valid := false;
  end;
  for t : tag_t do
    if host[t].live then host_retire(t); end;
  end;
end;

procedure enter_off();
begin
  power := OFF;
  ready_off := false;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "core reset released"
begin
  for s : slice_t do
    reset_slice(s);
    expected[s] := 0;
  end;
  undefine input;
  input_count  := 0;
  clear_phase  := CLEAR_IDLE;
  undefine top_queue;
  top_count    := 0;
  undefine output;
  output_valid := false;
  power        := OFF;
  off_sync     := false;
  good_sync    := false;
  ready_off    := false;
  off_req      := false;
  power_good   := true;
  planned_cut  := false;
  for t : tag_t do
    undefine host[t];
    host[t].live := false;
  end;
  undefine order;
  order_count  := 0;
  discarding   := false;
  settled      := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Operation beats
-- ----------------------------------------------------------------------------
procedure accept(t : tag_t; k : kind_t; v : slice_t);
var lane : lane_t;
begin
  undefine lane;
  lane.kind := k;
  lane.tag  := t;
  host[t].live     := true;
  host[t].kind     := k;
  host[t].answered := false;
  switch k
    case KIND_UPDATE:
      expected[v] := next_value(expected[v]);
      lane.expect := expected[v];
      lane.vertex := v;
      host[t].vertex := v;
    case KIND_CLEAR:
      for s : slice_t do expected[s] := 0; end;
    case KIND_INVALID:
      lane.vertex := v;
      host[t].vertex := v;
  end;
  input[input_count] := lane;
  input_count := input_count + 1;
  order[order_count] := t;
  order_count := order_count + 1;
end;

ruleset t0 : tag_t; k0 : kind_t; v0 : slice_t do

  rule "host transfers a one-lane beat"
    !settled & power = ON & input_count = 0 & !host[t0].live
  ==>
  begin
    accept(t0, k0, v0);
  end;

  ruleset t1 : tag_t; k1 : kind_t; v1 : slice_t do
    rule "host transfers a two-lane beat"
      !settled & power = ON & input_count = 0 & !host[t0].live & !host[t1].live & t0 != t1
    ==>
    begin
      accept(t0, k0, v0);
      accept(t1, k1, v1);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Response beats
-- ----------------------------------------------------------------------------
rule "host takes a response beat"
  output_valid
==>
var r : response_t;
begin
  r := output;
  if discarding then
    if !r.corrupt then
      if host[r.tag].live & host[r.tag].answered then
        host_retire(r.tag);
      end;
    end;
  else
    if r.corrupt then
      error "corrupt response accepted by the host";
    end;
    assert host[r.tag].live "response without an operation";
    assert host[r.tag].answered "response transferred before it was produced";
    switch r.status
      case STATUS_DONE:
        assert host[r.tag].kind = KIND_UPDATE "status does not match the operation";
        for a : tag_t do
          if host[a].live & host[a].kind != KIND_CLEAR & older_than(a, r.tag) then
            if host[a].vertex = host[r.tag].vertex then
              assert host[a].kind != KIND_INVALID | !STRICT_ERROR_ORDER "response overtook an earlier ERROR";
              assert host[a].kind = KIND_INVALID "per-vertex response order broken";
              cover "response overtakes an earlier ERROR" true;
            end;
          end;
        end;
      case STATUS_ERROR:
        assert host[r.tag].kind = KIND_INVALID "ERROR for a valid operation";
      case STATUS_ACK:
        assert host[r.tag].kind = KIND_CLEAR "CFG_ACK for a vertex operation";
    end;
    host_retire(r.tag);
  end;
  undefine output;
  output_valid := false;
end;

-- ============================================================================
-- Top
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Input decode and dispatch
-- ----------------------------------------------------------------------------
procedure input_pop();
var i : 0 .. INPUT_DEPTH;
begin
  i := 0;
  while i + 1 < INPUT_DEPTH do
    input[i] := input[i + 1];
    i := i + 1;
  end;
  input_count := input_count - 1;
  undefine input[input_count];
end;

rule "top dispatches the head lane"
  (power = ON | power = DRAIN) & input_count > 0 & clear_phase = CLEAR_IDLE
  & input[0].kind = KIND_UPDATE
  & link[input[0].vertex].credits > 0 & ctl_ready(input[0].vertex)
==>
var lane : lane_t;
var s    : slice_t;
begin
  lane := input[0];
  s := lane.vertex;
  for a : tag_t do
    if host[a].live & host[a].kind = KIND_CLEAR & !host[a].answered & older_than(a, lane.tag) then
      error "operation dispatched ahead of an older barrier";
    end;
  end;
  if !slice_dead() then
    assert slice[s].queue_count < DISP_CREDITS "dispatch into a full ingress queue";
    assert !slice[s].sweeping "dispatch during a sweep";
    slice[s].queue[slice[s].queue_count] := lane;
    slice[s].queue_count := slice[s].queue_count + 1;
  end;
  link[s].credits := link[s].credits - 1;
  link[s].outstanding := link[s].outstanding + 1;
  input_pop();
end;

rule "top answers an invalid lane"
  (power = ON | power = DRAIN) & input_count > 0 & clear_phase = CLEAR_IDLE
  & input[0].kind = KIND_INVALID & top_count < TOP_QUEUE_DEPTH
==>
var r : response_t;
begin
  undefine r;
  r.status := STATUS_ERROR;
  r.tag    := input[0].tag;
  r.corrupt := false;
  top_queue[top_count] := r;
  top_count := top_count + 1;
  host[r.tag].answered := true;
  input_pop();
end;

-- ----------------------------------------------------------------------------
-- Configuration barrier
-- ----------------------------------------------------------------------------
rule "top applies CLEAR"
  (power = ON | power = DRAIN) & input_count > 0 & clear_phase = CLEAR_IDLE
  & input[0].kind = KIND_CLEAR
  & forall s : slice_t do link[s].outstanding = 0 end
==>
begin
  for a : tag_t do
    if power_good & host[a].live & older_than(a, input[0].tag) & host[a].kind != KIND_CLEAR then
      assert host[a].answered "barrier applied before an older operation was answered";
    end;
  end;
  for s : slice_t do
    link[s].clear_wire := true;
  end;
  clear_phase := CLEAR_SWEEP;
end;

-- The top ignores ctl_ready for two edges after ctl_clear, because the slice
-- still shows the ready of the finished sweep until it has sampled ctl_clear.
rule "top queues the CFG_ACK of CLEAR"
  clear_phase = CLEAR_SWEEP & top_count < TOP_QUEUE_DEPTH
  & forall s : slice_t do
      ctl_ready(s) & (STALE_CTL_READY | !link[s].clear_wire)
    end
==>
var r : response_t;
begin
  undefine r;
  r.status := STATUS_ACK;
  r.tag    := input[0].tag;
  r.corrupt := false;
  top_queue[top_count] := r;
  top_count := top_count + 1;
  host[r.tag].answered := true;
  clear_phase := CLEAR_IDLE;
  input_pop();
end;

-- ----------------------------------------------------------------------------
-- Credits and responses from the slices
-- ----------------------------------------------------------------------------
ruleset s : slice_t do

  rule "top merges a slice response"
    link[s].buffer_count > 0 & !output_valid
  ==>
  var i : 0 .. RSP_CREDITS;
  begin
    output := link[s].buffer[0];
    output_valid := true;
    i := 0;
    while i + 1 < RSP_CREDITS do
      link[s].buffer[i] := link[s].buffer[i + 1];
      i := i + 1;
    end;
    link[s].buffer_count := link[s].buffer_count - 1;
    undefine link[s].buffer[link[s].buffer_count];
    if !clamped() & !slice_dead() then
      assert slice[s].rsp_credits < RSP_CREDITS "response credit above the maximum";
      slice[s].rsp_credits := slice[s].rsp_credits + 1;
    end;
  end;

end;

rule "top merges its own response"
  top_count > 0 & !output_valid
==>
var i : 0 .. TOP_QUEUE_DEPTH;
begin
  output := top_queue[0];
  output_valid := true;
  i := 0;
  while i + 1 < TOP_QUEUE_DEPTH do
    top_queue[i] := top_queue[i + 1];
    i := i + 1;
  end;
  top_count := top_count - 1;
  undefine top_queue[top_count];
end;

-- ============================================================================
-- Slices
-- ============================================================================
ruleset s : slice_t do

  rule "slice takes ctl_clear"
    link[s].clear_wire & !slice_dead()
  ==>
  begin
    assert slice[s].queue_count = 0 & slice[s].done_count = 0 "ctl_clear with operations in the slice";
    link[s].clear_wire := false;
    slice[s].sweeping := true;
    slice[s].value := 0;
  end;

  rule "slice sweep ends"
    slice[s].sweeping & (power = INIT | power = ON | power = DRAIN) & !link[s].clear_wire
    & !slice_dead()
  ==>
  begin
    slice[s].sweeping := false;
  end;

  rule "slice issues and frees an ingress entry"
    slice[s].queue_count > 0 & slice[s].done_count < RESPONSE_DEPTH & !slice_dead()
  ==>
  var lane : lane_t;
  var r    : response_t;
  var i    : 0 .. DISP_CREDITS;
  begin
    lane := slice[s].queue[0];
    i := 0;
    while i + 1 < DISP_CREDITS do
      slice[s].queue[i] := slice[s].queue[i + 1];
      i := i + 1;
    end;
    slice[s].queue_count := slice[s].queue_count - 1;
    undefine slice[s].queue[slice[s].queue_count];
    if lane.kind = KIND_UPDATE then
      slice[s].value := next_value(slice[s].value);
    end;
    assert slice[s].value = lane.expect "operation saw the wrong updates";
    undefine r;
    r.status := STATUS_DONE;
    r.tag    := lane.tag;
    r.corrupt := false;
    slice[s].done[slice[s].done_count] := r;
    slice[s].done_count := slice[s].done_count + 1;
    assert link[s].credits < DISP_CREDITS "dispatch credit above the maximum";
    link[s].credits := link[s].credits + 1;
  end;

  rule "slice sends a response"
    slice[s].done_count > 0 & slice[s].rsp_credits > 0 & !slice_dead()
  ==>
  var r : response_t;
  var i : 0 .. RESPONSE_DEPTH;
  begin
    r := slice[s].done[0];
    i := 0;
    while i + 1 < RESPONSE_DEPTH do
      slice[s].done[i] := slice[s].done[i + 1];
      i := i + 1;
    end;
    slice[s].done_count := slice[s].done_count - 1;
    undefine slice[s].done[slice[s].done_count];
    slice[s].rsp_credits := slice[s].rsp_credits - 1;
    assert link[s].outstanding > 0 "response with no operation outstanding";
    assert link[s].buffer_count < RSP_CREDITS "response into a full buffer";
    link[s].outstanding := link[s].outstanding - 1;
    link[s].buffer[link[s].buffer_count] := r;
    link[s].buffer_count := link[s].buffer_count + 1;
    host[r.tag].answered := true;
  end;

  -- A collapsing slice drives what its registers hold, so it can send a
  -- response that no operation asked for. The top drops a response from a
  -- slice with nothing outstanding, to keep the count from wrapping.
  rule "dying slice sends a corrupt response"
    slice_dead() & (power = ON | power = DRAIN) & link[s].buffer_count < RSP_CREDITS
    & link[s].outstanding > 0
  ==>
  var r : response_t;
  begin
    link[s].outstanding := link[s].outstanding - 1;
    undefine r;
    r.status := STATUS_DONE;
    r.corrupt := true;
    link[s].buffer[link[s].buffer_count] := r;
    link[s].buffer_count := link[s].buffer_count + 1;
  end;

end;

-- ============================================================================
-- Power sequencer
-- ============================================================================
rule "off request synchronizer"
  off_sync != off_req
==>
begin
  off_sync := off_req;
end;

rule "power good synchronizer"
  good_sync != power_good
==>
begin
  good_sync := power_good;
end;

rule "power fault"
  !good_sync & power != OFF
==>
begin
  assert !planned_cut "planned supply cut reported as a power fault";
  cover "power fault with operations open" exists t : tag_t do host[t].live end;
  enter_off();
  lose_operations(!KEEP_OUTPUT_AT_FAULT);
end;

rule "ON to DRAIN"
  power = ON & good_sync & off_sync
==>
begin
  power := DRAIN;
end;

rule "DRAIN to ON"
  power = DRAIN & good_sync & !off_sync
==>
begin
  power := ON;
end;

rule "DRAIN to OFF"
  power = DRAIN & good_sync & off_sync & drained()
==>
begin
  cover "DRAIN ends after the supply collapsed" !power_good;
  if power_good then
    for t : tag_t do
      assert !host[t].live "operation still open when DRAIN ended";
    end;
  end;
  enter_off();
  lose_operations(true);
end;

rule "OFF updates pm_ready_off"
  power = OFF & ready_off != off_sync
==>
begin
  ready_off := off_sync;
end;

rule "OFF to WAKE"
  power = OFF & good_sync & !off_sync
==>
begin
  power := WAKE;
  ready_off := false;
end;

-- WAKE lasts 16 cycles, longer than either synchronizer takes to settle.
rule "WAKE to RELEASE"
  power = WAKE & good_sync & good_sync = power_good
==>
begin
  power := RELEASE;
end;

rule "RELEASE to INIT"
  power = RELEASE & good_sync
==>
begin
  power := INIT;
end;

rule "INIT to ON"
  power = INIT & good_sync & forall s : slice_t do ctl_ready(s) end
==>
begin
  power := ON;
  if power_good | DISCARD_UNTIL_READY then
    discarding := false;
  end;
end;

-- ============================================================================
-- Environment
-- ============================================================================
rule "core reset"
  !settled
==>
begin
  enter_off();
  off_sync := false;
  good_sync := false;
  lose_operations(true);
end;

-- Once dropped, pm_off_req stays low until the top has synchronized the
-- drop and pm_ready_off has fallen, which takes four clk_core edges.
rule "regulator raises pm_off_req"
  !settled & !off_req & power_good & (SHORT_OFF_REQUEST_LOW | (!off_sync & !ready_off))
==>
begin
  off_req := true;
end;

rule "regulator drops pm_off_req"
  !settled & off_req & power_good
==>
begin
  off_req := false;
end;

rule "regulator cuts VDDS"
  ready_off & off_req & power_good
==>
begin
  power_good := false;
  planned_cut := true;
  discarding := true;
end;

-- Power good stays low until the synchronizer has reported it.
rule "regulator restores VDDS"
  !power_good & !good_sync & power = OFF
==>
begin
  power_good := true;
  planned_cut := false;
end;

rule "supply collapses"
  !settled & power_good & power != OFF
==>
begin
  power_good := false;
  discarding := true;
end;

-- The supply and both synchronizers must be steady, so that progress is
-- checked from every traffic state without the collapse window.
rule "environment settles"
  !settled & power_good & good_sync & off_sync = off_req
==>
begin
  settled := true;
end;

-- Keeps a settled engine at rest from reading as stuck
rule "settled engine idles"
  settled & at_rest()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "dispatch credits conserved"
  forall s : slice_t do
    link[s].credits + slice[s].queue_count = DISP_CREDITS
    | slice_dead()
  end;

invariant "response credits conserved"
  forall s : slice_t do
    slice[s].rsp_credits + link[s].buffer_count = RSP_CREDITS
    | slice_dead()
  end;

invariant "pm_ready_off only with clamps and slice reset"
  ready_off -> (power = OFF | power = WAKE);

invariant "no sweep while operations are queued"
  forall s : slice_t do
    slice[s].sweeping -> (slice[s].queue_count = 0 & slice[s].done_count = 0)
  end;

-- Settling is always possible, so this also shows that DRAIN always ends.
liveness "settled engine comes to rest"
  !settled | at_rest();

cover "both lanes of a beat queued in one slice"
  exists s : slice_t do slice[s].queue_count = 2 end;

cover "CLEAR waits for an older operation"
  input_count > 0 & clear_phase = CLEAR_IDLE
  & (input_count > 0 -> input[0].kind = KIND_CLEAR)
  & exists s : slice_t do link[s].outstanding > 0 end;

cover "younger operation held during the sweep"
  clear_phase = CLEAR_SWEEP & input_count = 2;

cover "response held when the supply collapses"
  output_valid & !power_good & (power = ON | power = DRAIN);
