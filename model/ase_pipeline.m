-- ============================================================================
-- ase_pipeline.m
-- Slice issue, hazard tracker and SRAM ports by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  VERTICES      : 3;
  QUEUE_DEPTH   : 2;
  IN_FLIGHT     : 3;
  GROUPS        : 2;
  WAIT_LIMIT    : 2;
  VALUES        : 2;
  LOOKAHEAD     : 6;

-- Longest rehash wait, the limit and four reserved slots
  REHASH_WAIT   : WAIT_LIMIT + 4;

-- ----------------------------------------------------------------------------
-- Rule variants
-- ----------------------------------------------------------------------------
-- Each switch at true removes one stall and makes the model report the
-- counterexample that the stall prevents.
  NO_EMPTY_SLOT_AFTER_UPDATE : false;
  NO_REHASH_WAIT_LIMIT       : false;

-- Edge after issue from which an update no longer holds its vertex
  UPDATE_RETIRE_STAGE        : 5;

type
  vertex_t   : scalarset(VERTICES);
  value_t    : 0 .. VALUES - 1;
  kind_t     : enum { KIND_PROBE, KIND_INSERT };
  state_t    : enum { WAITING, ISSUED, REHASHING, DEFERRED };
  outcome_t  : enum { APPLIED, SPILLED, NEEDS_REHASH };
  stage_t    : 0 .. 5;
  ahead_t    : 0 .. QUEUE_DEPTH + IN_FLIGHT;
  edge_t     : 0 .. LOOKAHEAD - 1;

  operation_t : record
    kind   : kind_t;
    vertex : vertex_t;
    ahead  : ahead_t;
  end;

  entry_t : record
    op        : operation_t;
    state     : state_t;
    stage     : stage_t;
    rerun     : boolean;
    writes    : boolean;
    dir_seen  : value_t;
    bank_seen : value_t;
    result    : value_t;
    deferred  : boolean;
  end;

var
  -- ingress queue
  queue       : array [0 .. QUEUE_DEPTH - 1] of operation_t;
  queue_count : 0 .. QUEUE_DEPTH;

  -- in-flight table, oldest first
  table       : array [0 .. IN_FLIGHT - 1] of entry_t;
  table_count : 0 .. IN_FLIGHT;

  -- issue slot reservations, bit d for the slot d edges ahead
  reserved    : array [edge_t] of boolean;

  -- SRAM ports booked, index d for the edge d edges ahead
  dir_busy    : array [edge_t] of boolean;
  bank_busy   : array [edge_t] of boolean;

  -- rehash engine
  rehash_on       : boolean;
  rehash_vertex   : vertex_t;
  groups_left     : 0 .. GROUPS;
  writes_landing  : 0 .. 4;
  wait_count      : 0 .. WAIT_LIMIT;
  rehash_idle     : 0 .. REHASH_WAIT;

  -- engine held from the final step until its insert has run again
  rehash_held     : boolean;
  released        : boolean;

  -- stored words, one abstract value per vertex
  dir_value   : array [vertex_t] of value_t;
  bank_value  : array [vertex_t] of value_t;

  -- reference: updates applied in transfer order
  applied     : array [vertex_t] of value_t;

  -- no more lanes until every operation has been answered
  draining    : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function next_value(v : value_t) : value_t;
begin
  if v = VALUES - 1 then return 0; else return v + 1; end;
end;

function unresolved(v : vertex_t) : ahead_t;
var n : ahead_t;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].vertex = v then n := n + 1; end;
    end;
  end;
  for i := 0 to IN_FLIGHT - 1 do
    if i < table_count then
      if table[i].op.vertex = v & !(table[i].state = ISSUED & table[i].stage >= 3) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- An entry holds later operations of its vertex unless it is an issued probe
function holds(e : entry_t) : boolean;
begin
  if e.state = ISSUED & e.writes & e.stage >= UPDATE_RETIRE_STAGE then
    return false;
  end;
  return !(e.op.kind = KIND_PROBE & e.state = ISSUED);
end;

function head_blocked() : boolean;
begin
  for i := 0 to IN_FLIGHT - 1 do
    if i < table_count then
      if table[i].op.vertex = queue[0].vertex & holds(table[i]) then
        return true;
      end;
    end;
  end;
  return false;
end;

function entry_ready(n : 0 .. IN_FLIGHT - 1) : boolean;
begin
  if table[n].state != WAITING then return false; end;
  for i := 0 to IN_FLIGHT - 1 do
    if i < n then
      if table[i].op.vertex = table[n].op.vertex & holds(table[i]) then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_ready() : 0 .. IN_FLIGHT;
begin
  for i := 0 to IN_FLIGHT - 1 do
    if i < table_count then
      if entry_ready(i) then return i; end;
    end;
  end;
  return IN_FLIGHT;
end;

-- A first-pass insert resolves at the coming edge
function insert_resolving() : boolean;
begin
  for i := 0 to IN_FLIGHT - 1 do
    if i < table_count then
      if table[i].state = ISSUED & table[i].stage = 2 & table[i].op.kind = KIND_INSERT
         & !table[i].rerun then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure book_dir(d : edge_t);
begin
  assert !dir_busy[d] "two accesses to the directory in one edge";
  dir_busy[d] := true;
end;

procedure book_bank(d : edge_t);
begin
  assert !bank_busy[d] "two accesses to a bank in one edge";
  bank_busy[d] := true;
end;

procedure read_directory(var e : entry_t);
begin
  assert !(rehash_on & e.op.vertex = rehash_vertex) "directory read of a vertex under rehash";
  e.dir_seen := dir_value[e.op.vertex];
end;

procedure issue(var e : entry_t);
begin
  e.state := ISSUED;
  e.stage := 0;
  e.writes := e.op.kind = KIND_INSERT;
  book_dir(0);
  book_bank(1);
  if e.writes then
    book_dir(4);
    book_bank(5);
    if !NO_EMPTY_SLOT_AFTER_UPDATE then
      reserved[4] := true;
    end;
  end;
  read_directory(e);
end;

-- An insert that answers SPILL, starts a rehash or is deferred at its
-- resolve edge gives back the directory and bank edges that its writes had
-- booked.
procedure cancel_writes();
begin
  dir_busy[1] := false;
  bank_busy[2] := false;
end;

procedure resolve(var e : entry_t; outcome : outcome_t);
var v : vertex_t;
begin
  v := e.op.vertex;
  assert e.op.ahead = 0 "operation overtook an earlier one on its vertex";
  assert e.dir_seen = applied[v] & e.bank_seen = applied[v]
         "operation missed an update ahead of it";
  if e.op.kind = KIND_INSERT & outcome = NEEDS_REHASH & !e.rerun then
    cancel_writes();
    e.writes := false;
    undefine e.stage;
    undefine e.dir_seen;
    undefine e.bank_seen;

    -- Deferred while the engine serves another vertex, without an answer
    if rehash_on | rehash_held then
      cover "insert deferred a second time" e.deferred;
      e.deferred := true;
      e.state := DEFERRED;
      return;
    end;

    e.state := REHASHING;
    rehash_on := true;
    rehash_vertex := v;
    groups_left := GROUPS;
    writes_landing := 0;
    wait_count := 0;
    rehash_idle := 0;
    return;
  end;
  if e.op.kind = KIND_INSERT & outcome != APPLIED & !e.rerun then
    cancel_writes();
    e.writes := false;
  end;
  if e.writes then
    applied[v] := next_value(applied[v]);
    e.result := applied[v];
  end;
  if e.rerun then
    rehash_held := false;
    released := true;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].vertex = v then queue[i].ahead := queue[i].ahead - 1; end;
    end;
  end;
  for i := 0 to IN_FLIGHT - 1 do
    if i < table_count then
      if table[i].op.vertex = v & table[i].op.ahead > 0 then
        table[i].op.ahead := table[i].op.ahead - 1;
      end;
    end;
  end;
  e.op.ahead := 0;
end;

procedure retire(n : 0 .. IN_FLIGHT - 1);
begin
  for i := 0 to IN_FLIGHT - 2 do
    if i >= n & i + 1 < table_count then
      table[i] := table[i + 1];
    end;
  end;
  table_count := table_count - 1;
  undefine table[table_count];
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure arrive(k : kind_t; v : vertex_t);
var o : operation_t;
begin
  o.kind := k;
  o.vertex := v;
  o.ahead := unresolved(v);
  queue[queue_count] := o;
  queue_count := queue_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "slice out of its sweep"
begin
  undefine queue;
  queue_count := 0;
  undefine table;
  table_count := 0;
  for d : edge_t do
    reserved[d] := false;
    dir_busy[d] := false;
    bank_busy[d] := false;
  end;
  rehash_on := false;
  undefine rehash_vertex;
  groups_left := 0;
  writes_landing := 0;
  wait_count := 0;
  rehash_idle := 0;
  rehash_held := false;
  released := false;
  for v : vertex_t do
    dir_value[v] := 0;
    bank_value[v] := 0;
    applied[v] := 0;
  end;
  draining := false;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================
-- Two lanes of one beat reach the slice together only for one vertex.
-- Lanes for two vertices arrive on two edges, which adds no conflict.
ruleset lanes : 0 .. 2; k0 : kind_t; v0 : vertex_t; k1 : kind_t; v1 : vertex_t;
        outcome : outcome_t do
  rule "clock edge"
    queue_count + lanes <= QUEUE_DEPTH & (lanes = 0 | !draining)
    & (outcome = APPLIED | insert_resolving())
    & (lanes >= 1 | k0 = KIND_PROBE)
    & (lanes = 2 | k1 = KIND_PROBE) & v1 = v0
  ==>
  var ready        : 0 .. IN_FLIGHT;
  var slot_free    : boolean;
  var final_take   : boolean;
  var hold         : boolean;
  var slot_open    : boolean;
  var issue_ready  : boolean;
  var issue_head   : boolean;
  var wait_head    : boolean;
  var group_take   : boolean;
  var resolved     : boolean;
  var n            : 0 .. IN_FLIGHT;
  var e            : entry_t;
  begin
    -- ------------------------------------------------------------------
    -- Issue decision, from the registers before the edge
    -- ------------------------------------------------------------------
    slot_free  := !reserved[0];
    final_take := rehash_on & groups_left = 0 & writes_landing = 0 & slot_free;
    hold       := rehash_on & groups_left > 0 & wait_count = WAIT_LIMIT & !NO_REHASH_WAIT_LIMIT;
    slot_open  := slot_free & !final_take & !hold;
    ready      := oldest_ready();
    issue_ready := ready < IN_FLIGHT & slot_open;
    issue_head := false;
    wait_head  := false;
    if queue_count > 0 & table_count < IN_FLIGHT then
      if head_blocked() then
        wait_head := true;
      elsif slot_open & ready = IN_FLIGHT then
        issue_head := true;
      end;
    end;
    group_take := rehash_on & groups_left > 0 & slot_free & !reserved[2] & !reserved[3]
                  & !issue_ready & !issue_head & !final_take;

    -- ------------------------------------------------------------------
    -- Deferred inserts, woken by the release at the last edge
    -- ------------------------------------------------------------------
    if released then
      for i := 0 to IN_FLIGHT - 1 do
        if i < table_count then
          if table[i].state = DEFERRED then
            table[i].state := WAITING;
          end;
        end;
      end;
      released := false;
    end;

    -- ------------------------------------------------------------------
    -- Stages of the operations in flight
    -- ------------------------------------------------------------------
    resolved := false;
    n := 0;
    while n < table_count do
      e := table[n];
      if e.state = ISSUED then
        e.stage := e.stage + 1;
        switch e.stage
          case 1:
            -- bank read
            assert !(rehash_on & e.op.vertex = rehash_vertex) "bank read of a vertex under rehash";
            e.bank_seen := bank_value[e.op.vertex];
          case 3:
            -- compare and status
            assert !resolved "two operations resolved in one edge";
            resolved := true;
            resolve(e, outcome);
          case 4:
            -- response and directory write
            if e.writes then
              dir_value[e.op.vertex] := e.result;
            end;
          case 5:
            -- bank write
            if e.writes then
              bank_value[e.op.vertex] := e.result;
            end;
        end;
      end;
      table[n] := e;
      if e.state = ISSUED & ((e.stage = 4 & !e.writes) | e.stage = 5) then
        if n < ready & ready < IN_FLIGHT then ready := ready - 1; end;
        retire(n);
      else
        n := n + 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Rehash engine
    -- ------------------------------------------------------------------
    if writes_landing > 0 then
      writes_landing := writes_landing - 1;
    end;
    if group_take then
      book_bank(1);
      book_bank(3);
      book_bank(4);
      reserved[2] := true;
      reserved[3] := true;
      groups_left := groups_left - 1;
      if groups_left = 0 then writes_landing := 4; end;
    end;
    if final_take then
      book_dir(0);
      for i := 0 to IN_FLIGHT - 1 do
        if i < table_count then
          if table[i].state = REHASHING then
            table[i].state := WAITING;
            table[i].rerun := true;
          end;
        end;
      end;
      rehash_on := false;
      rehash_held := true;
      undefine rehash_vertex;
    end;
    if !rehash_on | groups_left = 0 | group_take then
      wait_count := 0;
    elsif wait_count < WAIT_LIMIT then
      wait_count := wait_count + 1;
    end;
    if rehash_on & (groups_left > 0 | writes_landing = 0) & !group_take & !final_take then
      if rehash_idle = REHASH_WAIT then
        error "rehash starved by operations on other vertices";
      end;
      rehash_idle := rehash_idle + 1;
    else
      rehash_idle := 0;
    end;

    -- ------------------------------------------------------------------
    -- Issue at this edge
    -- ------------------------------------------------------------------
    if issue_ready then
      issue(table[ready]);
    end;
    if wait_head | issue_head then
      undefine e;
      e.op := queue[0];
      e.rerun := false;
      e.deferred := false;
      e.writes := false;
      if issue_head then
        issue(e);
      else
        e.state := WAITING;
      end;
      table[table_count] := e;
      table_count := table_count + 1;
      queue_pop();
    end;

    -- ------------------------------------------------------------------
    -- Lanes from the top
    -- ------------------------------------------------------------------
    if lanes >= 1 then arrive(k0, v0); end;
    if lanes = 2 then arrive(k1, v1); end;

    -- ------------------------------------------------------------------
    -- Next edge
    -- ------------------------------------------------------------------
    for d := 0 to LOOKAHEAD - 2 do
      reserved[d]  := reserved[d + 1];
      dir_busy[d]  := dir_busy[d + 1];
      bank_busy[d] := bank_busy[d + 1];
    end;
    reserved[LOOKAHEAD - 1]  := false;
    dir_busy[LOOKAHEAD - 1]  := false;
    bank_busy[LOOKAHEAD - 1] := false;

    if draining & queue_count = 0 & table_count = 0 & !rehash_on then
      draining := false;
    end;
  end;
end;

-- Without new lanes every run ends in a state that repeats itself, because
-- each operation issues at most twice and the rehash wait is bounded. The
-- stuttering deadlock check reports any such state short of an empty slice,
-- which is how deadlock and unanswered operations are found.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "one rehash, on a vertex with its insert parked"
  rehash_on -> exists i : 0 .. IN_FLIGHT - 1 do
    i < table_count & table[i].state = REHASHING & table[i].op.vertex = rehash_vertex
  end;

invariant "engine held only while its insert runs again"
  rehash_held -> exists i : 0 .. IN_FLIGHT - 1 do
    i < table_count & table[i].rerun
  end;

cover "probe issued behind a probe in flight"
  exists i : 0 .. IN_FLIGHT - 1 do exists j : 0 .. IN_FLIGHT - 1 do
    i < j & j < table_count & table[i].op.kind = KIND_PROBE & table[j].op.kind = KIND_PROBE
    & table[i].op.vertex = table[j].op.vertex & table[i].state = ISSUED & table[j].state = ISSUED
  end end;

cover "operation waiting behind a rehash"
  rehash_on & exists i : 0 .. IN_FLIGHT - 1 do
    i < table_count & table[i].state = WAITING & table[i].op.vertex = rehash_vertex
  end;

cover "in-flight table full during a rehash"
  rehash_on & table_count = IN_FLIGHT & queue_count = QUEUE_DEPTH;

cover "rehash held out until the wait limit"
  rehash_on & groups_left > 0 & wait_count = WAIT_LIMIT;

cover "insert deferred behind a rehash of another vertex"
  exists i : 0 .. IN_FLIGHT - 1 do
    i < table_count & table[i].state = DEFERRED
  end;

cover "deferred insert woken by the release"
  released & exists i : 0 .. IN_FLIGHT - 1 do
    i < table_count & table[i].state = DEFERRED
  end;
