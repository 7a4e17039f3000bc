==========================================
Ullmannite-ASE Protocol Models
==========================================

1 Models
========

Two Murphi models check the protocols of Ullmannite-ASE. The message model
covers the operations, responses, credits, configuration barrier and power
sequence exchanged between the host, ``ase_top`` and the slices. The
pipeline model follows one slice cycle by cycle from its ingress queue
through the hazard tracker to the SRAM ports, with the rehash engine beside
it. Both are checked exhaustively by Rumur at the smallest sizes at which
requests collide. Table 1.1 lists them.

.. table:: Table 1.1. Models

   ================== ====================== ============ ============ ========
   Model              Source                 States       Time         Result
   ================== ====================== ============ ============ ========
   Messages           model/ase_messages.m   1,149,116    40 s         pass
   Slice pipeline     model/ase_pipeline.m   2,329,980    117 s        pass
   ================== ====================== ============ ============ ========

The times are those reported by the verifiers in the runs of ``make
model`` on 2 threads of run record model-01. Both models stay well inside
the limit of five minutes.

2 Message model
===============

2.1 Contents
------------

The message model is asynchronous. Every component acts in its own rules,
in any order, so the model covers every relative timing of the host, the
top, the slices, the synchronizers and the regulator. It contains the
following:

- The host, which sends beats of one or two lanes while ``op_ready`` is 1
  and takes response beats whenever it likes. A lane is an update (standing
  for INSERT and DELETE), a CLEAR or an invalid lane on a vertex.
- The top's input buffer, in-order decode, dispatch against credits, ERROR
  answers, the CLEAR barrier with ``ctl_clear`` and ``ctl_ready``, one
  response buffer per slice, its own response queue for ERROR and CFG_ACK,
  and the merge into the output register.
- Each slice's ingress queue, issue, response queue, response credits, sweep
  and ``ctl_ready``. The slice keeps one value per vertex, a counter of the
  updates applied.
- The power sequencer with ON, DRAIN, OFF, WAKE, RELEASE and INIT, the
  two synchronizers of ``pm_off_req`` and ``pm_power_good``, the clamps, the
  slice resets and ``pm_ready_off``.
- The environment, with a core reset at any time, a supply collapse at any
  time outside OFF, and a regulator that cuts VDDS only while ``pm_ready_off``
  and ``pm_off_req`` are both 1 and raises ``pm_power_good`` before it drops
  ``pm_off_req``.
- A slice whose supply has collapsed and whose fault has not yet been
  synchronized. It stops working and can send a corrupt response.

A message that the receiving state does not expect is an error. Examples
are a dispatch into a full ingress queue or into a sweeping slice, a
``ctl_clear`` that reaches a slice holding operations, a response from a
slice with nothing outstanding, and a credit above its maximum.

2.2 Sizes
---------

The sizes are reduced as Table 2.1 gives. Each slice owns one vertex, so
two vertices share nothing but the top, and collisions on one vertex come
from two lanes of a beat or from consecutive beats.

.. table:: Table 2.1. Message model sizes

   ============================== ============ ========
   Item                           Design       Model
   ============================== ============ ========
   Slices                         8            2
   Vertices                       2,048        2
   Open operations (tags)         65,536       3
   Dispatch credits per slice     8            2
   Response credits per slice     4            1
   Top input buffer               2 beats      2 lanes
   Slice response queue           --           1
   Top response queue             --           1
   Responses per response beat    1 or 2       1
   Values per vertex              counts       2
   ============================== ============ ========

Symmetry reduction over slices and tags keeps the state count down.

2.3 Checks
----------

Table 2.2 lists the properties. The host keeps the transfer order of its
open operations and the number of updates that each vertex should have
applied, and the slice checks every operation against that number.

.. table:: Table 2.2. Message model checks

   ====================================================== ==========================
   Property                                               Kind
   ====================================================== ==========================
   Dispatch credits plus queued lanes equal the maximum    invariant
   Response credits plus buffered responses equal maximum  invariant
   No response without an open operation                  assertion at the host
   Responses of one vertex in transfer order              assertion at the host
   Each update sees exactly the updates ahead of it       assertion in the slice
   An operation is lost only at a reset or power fault    assertion at DRAIN to OFF
   CLEAR applied only after every older operation         assertion at the top
   answered
   No operation dispatched ahead of an unanswered CLEAR   assertion at dispatch
   No corrupt response accepted by the host               assertion at the host
   ``pm_ready_off`` only with clamps and slice reset      invariant
   A planned supply cut is never taken as a power fault   assertion at the fault
   No state without an enabled rule                       deadlock check
   Once traffic and regulator settle, every operation     liveness
   is answered and the sequencer reaches ON, or OFF
   with ``pm_ready_off`` at 1
   ====================================================== ==========================

A settled environment sends no more beats, resets nothing and leaves
``pm_off_req`` where it is. A settled state can be reached from every
state, so the liveness property also shows that DRAIN always ends in OFF or
ON. Covers confirm that the model reaches both lanes of a beat queued
in one slice, a CLEAR waiting for an older operation, a younger operation
held during the sweep, a response held when the supply collapses, a power
fault with open operations, and a response that overtakes an ERROR.

2.4 Left out
------------

The model does not contain the following. Each omission was made to keep
the run short, and the pipeline model or the testbench covers the point
instead.

- PROBE and DELETE as separate opcodes, CFG_READ, CFG_WRITE to ID and
  STATUS, and the value of FAULT. CLEAR carries the whole barrier rule.
- Credits and responses in flight on the wires. A credit returns in the
  rule that frees it, and a response enters the top's buffer in the rule
  that sends it.
- The order of two responses within one response beat.
- A dying slice's corrupt credits and a corrupt ``ctl_ready`` in INIT. The
  corrupt response is modelled only while the sequencer is in ON or DRAIN.
- The timing of the slice pipeline. Each slice answers its one vertex in
  order.
- The DMA feed-through, scan and the DMA reset.

2.5 Decisions
-------------

The model needed the rules of Table 2.3, which neither specification states
in full. A rule with a switch can be removed again in the model, and
section 5 gives the counterexample behind each of them. M10 and M11 are
simplifications of the model only, and each states what the design does
instead.

.. table:: Table 2.3. Message model decisions

   ==== =========================================================================
   No.  Rule
   ==== =========================================================================
   M1   After it asserts ``ctl_clear``, the top ignores ``ctl_ready`` for two
        edges, because the slice shows the ready of the last sweep until it has
        sampled ``ctl_clear``. Switch ``STALE_CTL_READY``.
   M2   A power fault drops the output register and the top's own response
        queue, so ``rsp_valid`` falls as at a core reset.
        Switch ``KEEP_OUTPUT_AT_FAULT``.
   M3   Once the regulator drops ``pm_off_req``, it keeps it at 0 until the top
        has synchronized the drop and ``pm_ready_off`` has fallen, at least
        four ``clk_core`` cycles. Switch ``SHORT_OFF_REQUEST_LOW``.
   M4   The host discards responses from the fall of ``pm_power_good`` until
        ``op_ready`` rises while ``pm_power_good`` is 1.
        Switch ``DISCARD_UNTIL_READY``.
   M5   An ERROR response is exempt from the per-vertex order in both
        directions. Switch ``STRICT_ERROR_ORDER``.
   M6   DRAIN ends only when the top's count of outstanding operations is 0
        for every slice, besides ``ctl_idle`` and the empty buffers.
   M7   The top ignores a response from a slice with no operation outstanding,
        so that a collapsing slice cannot wrap the count.
   M8   While a slice's ``rst_n`` is 0, the top holds that slice's credits,
        buffer and count at their reset values, and a credit or response in
        the same edge is ignored. Credits in flight are therefore dropped at a
        slice reset.
   M9   An invalid lane behind a CLEAR waits for the barrier like any other
        lane, because decode is in order. It is answered without dispatch
        when it reaches the head.
   M10  The top applies CLEAR once no operation is outstanding at any slice,
        without waiting for the response buffers, so its CFG_ACK can leave
        ahead of older responses still in them, and the host does not check
        that order. The design also waits for empty response buffers, so the
        CFG_ACK leaves after every older response (design specification,
        section 3.3).
   M11  A core reset sets both synchronizers to 0, and they take their inputs
        again in their own rules. The design's synchronizers have no reset
        (design specification, section 2.3), so ``pm_ready_off`` keeps
        following ``pm_off_req`` through a core reset.
   M12  ``pm_power_good`` stays low until the synchronizer has reported it, and
        WAKE outlasts both synchronizers.
   ==== =========================================================================

3 Pipeline model
================

3.1 Contents
------------

The pipeline model advances one whole slice by one clock edge in each rule.
Table 3.1 gives the SRAM accesses, relative to the issue edge I (edge 2 of
the hit latency budget). The directory and the inline store are read and
written at the same edges, so the model books them as one port. The four
banks are booked as one port, which is stricter than the design, because
every window read takes all four.

.. table:: Table 3.1. Port use by edge

   ============================== ============================ ==============
   Access                         Directory and inline store   Banks
   ============================== ============================ ==============
   Operation, read                I                            I + 1
   Update, write                  I + 4                        I + 5
   Rehash group at slot t         --                           t + 1 read,
                                                               t + 3 and t + 4
                                                               write
   Rehash final step at slot t    t                            --
   ============================== ============================ ==============

Each edge runs the issue logic of the design specification, section 4.6, on
the registers before the edge:

- A slot four edges after an update's issue is left empty.
- A woken operation issues ahead of the ingress queue, oldest first.
- The head issues unless its vertex has an update or rehash in flight or an
  earlier operation waiting. A probe is not held behind an issued probe.
- A held head takes an in-flight entry as waiting. The head stalls while the
  table is full.
- An entry retires when its bank write is captured, or at its response when
  it writes no bank.
- One rehash runs at a time. Every operation on its vertex waits, and the
  insert that started it runs again after the final directory write.
- The engine stays held from the start of a rehash until the rerun of its
  insert resolves. An insert of another vertex that needs a rehash in that
  time is deferred without an answer. It runs again as a first pass from
  the second edge after the rerun resolves.
- A rehash group takes a slot that no operation uses, when the two slots
  that carry its bank writes are not reserved. The final step takes the
  first free slot after the last group's writes.
- After ``WAIT_LIMIT`` cycles without a rehash step, the issue logic leaves
  slots empty until a group has run.

The outcome of an insert is chosen freely at its resolve edge. It is
applied, answers SPILL, or needs a rehash, which starts when the engine is
free and defers the insert otherwise. Each vertex holds
an abstract value in its directory word and in its bank row, and a
reference count of the updates applied in transfer order.

3.2 Sizes
---------

Table 3.2 gives the sizes. Three vertices are the fewest at which updates
of two other vertices can pile reservations onto a rehash step.

.. table:: Table 3.2. Pipeline model sizes

   ============================== ============ ========
   Item                           Design       Model
   ============================== ============ ========
   Vertices in the slice          256          3
   Ingress queue                  8            2
   ``IN_FLIGHT``                  8            3
   Rehash groups per rehash       up to 128    2
   ``WAIT_LIMIT``                 8            2
   Values per vertex              counts       2
   ============================== ============ ========

3.3 Checks
----------

Table 3.3 lists the properties. Deadlock is found with the traffic-stop
rule. Once lanes stop arriving, each operation issues at most twice and the
rehash wait is bounded, so every run ends in a state that repeats itself.
The stuttering deadlock check reports any such state that still holds an
operation.

.. table:: Table 3.3. Pipeline model checks

   ====================================================== ==========================
   Property                                               Kind
   ====================================================== ==========================
   No two accesses to one port in one edge                assertion at each booking
   Each operation resolves after every earlier operation  assertion at resolve
   of its vertex
   Directory and bank reads hold exactly the updates      assertion at resolve
   ahead of the operation
   No read of a vertex under rehash                       assertion at each read
   One rehash at a time, with its insert parked           invariant
   Engine held only while its insert runs again           invariant
   No rehash step waits more than ``WAIT_LIMIT + 4``      assertion each edge
   cycles
   Every operation is answered once lanes stop            stuttering deadlock check
   ====================================================== ==========================

Covers confirm a probe issued behind a probe in flight, an operation
waiting behind a rehash, a full in-flight table and ingress queue during a
rehash, a rehash held until the wait limit, an insert deferred behind a
rehash of another vertex, an insert deferred a second time, and a deferred
insert at the edge of its wake-up.

3.4 Left out
------------

The model does not contain the following:

- The response queue and its credits. Responses always leave.
- The slot and window contents, the hash, run allocation and conversion to
  a table. SPILL and rehash are chosen freely.
- A second rehash started by the rerun of an insert. It would repeat the
  same steps.
- Two lanes of one beat for two different vertices. They arrive on two
  edges instead, which adds no new conflict.
- The sweep and slice reset.

3.5 Decisions
-------------

Table 3.4 gives the rules that the pipeline model had to fix.

.. table:: Table 3.4. Pipeline model decisions

   ==== =========================================================================
   No.  Rule
   ==== =========================================================================
   P1   A rehash group of four buckets reads all four banks at t + 1 and
        writes them at t + 3 and t + 4, and reserves slots t + 2 and t + 3.
        The design specification gives no port use for a rehash step, and
        this follows the slice's issue control.
   P2   The rehash waits at most ``WAIT_LIMIT`` cycles. Then the issue logic
        leaves slots empty until a group has run. The design specification
        leaves this rule to its section 4.7, and the model takes the form
        that the slice's issue control uses. Switch ``NO_REHASH_WAIT_LIMIT``.
   P3   The final directory write of a rehash waits until the last group's
        bank writes have landed, and then takes the first free slot ahead
        of every operation.
   P4   An insert that answers SPILL or starts a rehash gives back its booked
        write edges. Its reserved slot stays empty.
   P5   A waiting operation can issue in the slot after its blocker retires.
        This is the earliest wake-up, so it is the strictest case for data
        hazards.
   P6   The slot four edges after an update stays empty. Switch
        ``NO_EMPTY_SLOT_AFTER_UPDATE``.
   P7   A deferred insert is woken by a registered release, one edge after
        the rerun of the rehash's own insert resolves, and issues one edge
        later as a first pass. It may then start a rehash, answer SPILL or
        be deferred again, when an insert of another vertex issued before
        it has started a rehash first (section 5.8). This follows the
        slice's hazard tracker and rehash engine (design specification,
        section 4.5).
   ==== =========================================================================

3.6 Rehash wait
---------------

A rehash group needs its own slot and the two slots that carry its writes.
Once the issue logic holds new operations back, only updates issued in the
four slots before the hold can still reserve a slot, so a group runs at
most four slots later. A rehash step therefore waits at most
``WAIT_LIMIT + 4`` cycles, or 12 cycles with the limit of 8 in the slice's
issue control. The model checks this bound. At three vertices the longest
wait is ``WAIT_LIMIT + 3``, and a bound of ``WAIT_LIMIT + 2`` fails. The
fourth slot needs updates of four different vertices in four consecutive
slots.

The model also shows that an update could release its vertex at its
resolve edge (I + 3) or at its response (I + 4) with no hazard, with the
constant ``UPDATE_RETIRE_STAGE`` at 3 or 4. A woken
operation then issues at I + 5 and reads the directory after the write at
I + 4 and the banks after the write at I + 5. Release at I + 2 fails. With
release at the bank write, the woken operation issues at I + 6, one cycle
later than needed.

4 Results
=========

Table 4.1 gives the runs of ``make model`` with ``THREADS=2`` (run record
model-01). Both models pass every check and hit every cover.

.. table:: Table 4.1. Runs

   ================ ============ ============== ============ ============
   Model            States       Rules fired    Time         Deadlock
   ================ ============ ============== ============ ============
   Messages         1,149,116    5,549,340      40 s         stuck
   Slice pipeline   2,329,980    12,513,582     117 s        stuttering
   ================ ============ ============== ============ ============

The message model reached 12.1 million states in 409 s in its first form,
with tags as plain numbers and the liveness pass over every state.
Symmetry over tags, settling only from a good supply and atomic credit
returns brought it to the size above. The pipeline model took 260 s while
it checked progress with a liveness property, and the traffic-stop rule
took its place.

Table 4.2 gives the runs with each switch at true, on one thread (run
record model-01). Every one stops at its counterexample within 20 s.

.. table:: Table 4.2. Runs with a rule removed

   =============================== ================================================ ==========
   Switch                          Reported error                                   States
   =============================== ================================================ ==========
   ``STALE_CTL_READY``             ctl_clear with operations in the slice           1,897
   ``KEEP_OUTPUT_AT_FAULT``        response without an operation                    181,504
   ``SHORT_OFF_REQUEST_LOW``       planned supply cut reported as a power fault     953
   ``DISCARD_UNTIL_READY``         corrupt response accepted by the host            5,286
   ``STRICT_ERROR_ORDER``          response overtook an earlier ERROR               7,681
   ``NO_EMPTY_SLOT_AFTER_UPDATE``  two accesses to the directory in one edge        7,388
   ``NO_REHASH_WAIT_LIMIT``        rehash starved by operations on other vertices   178,096
   =============================== ================================================ ==========

A copy of the pipeline model in which the rerun of a rehash's insert
releases no deferred insert stops with a deadlock after 1,003,908 states,
which shows that the stuttering check sees an insert that is never woken.
A cover that is never hit also fails the run.

5 Counterexamples
=================

Each counterexample below becomes a test of the testbench run named with
it. The scenario is given at the ports, and vertices A and B belong to the
same slice unless stated otherwise.

5.1 Stale ctl_ready after CLEAR
-------------------------------

Run ``config``. The host sends one beat with a CFG_WRITE of CONTROL with
CLEAR in lane 0 and an INSERT of (A, n) in lane 1, where (A, n) was added
earlier. With no older operation open, the top applies CLEAR at once. If it
reads ``ctl_ready`` in the first two edges after ``ctl_clear``, it still
sees the 1 of the last sweep, queues the CFG_ACK and dispatches the INSERT.
The slice then samples ``ctl_clear`` with the INSERT in its ingress queue.
The test checks that the INSERT answers ADDED with a live count of 1, and
that neither the CFG_ACK nor the INSERT's response is transferred earlier
than 256 cycles after the beat.

5.2 Response held across a power fault
--------------------------------------

Run ``power``. The host holds ``rsp_ready`` at 0 and sends a lane that is
answered ERROR, so that the ERROR waits in the output register. Then
``pm_power_good`` falls in ON. The host keeps ``rsp_ready`` at 0 through
OFF, WAKE and INIT until ``op_ready`` has risen, then takes the beat. It
receives an answer to an operation that it gave up as lost, and whose tag
it may have reused. The same path carries a corrupt response merged in the
two cycles before the fault is reported. The test checks that
``rsp_valid`` falls within three edges of the fall of ``pm_power_good``
and that no response with the old tag is transferred afterwards.

5.3 Short low pulse of pm_off_req
---------------------------------

Run ``power``. From OFF with ``pm_off_req`` at 1 and ``pm_ready_off`` at 1,
the regulator drops ``pm_off_req`` for one ``clk_core`` cycle and raises it
again. The synchronizer captures the 0, but ``pm_ready_off`` is still 1, so
the regulator may cut VDDS by the stated rule. The sequencer then acts on
the captured 0 and leaves OFF for WAKE with a stale synchronized
``pm_power_good`` of 1. When the low power good arrives, the sequencer
takes it as a power fault and sets FAULT, although the regulator kept to
its rules. The test drives the legal form, with ``pm_off_req`` low for four
cycles before it rises and VDDS cut only after ``pm_ready_off`` rises
again, and checks that FAULT stays 0.

5.4 Power fault at the end of INIT
----------------------------------

Run ``power``. After a wake, ``pm_power_good`` falls one cycle before the
last slice reports ``ctl_ready``. The sequencer enters ON before the fault
is synchronized, and ``op_ready`` rises. The host sends a beat, its lane
goes to the collapsing slice, and a corrupt response can reach the output
in the two cycles before the fault is reported. A host that stops
discarding when ``op_ready`` rises accepts it. The test forces the slice's
response outputs to a random response while its supply is down, and checks
that ``op_ready`` falls again within three edges, that FAULT is set, and
that the testbench's host discards every response until ``op_ready`` rises
with ``pm_power_good`` at 1.

5.5 Response after an ERROR on the same vertex
----------------------------------------------

Run ``basic``. The host sends one beat with an invalid lane on vertex A
(neighbor 0xFFFFFFFF) in lane 0 and an INSERT on A in lane 1, with
``rsp_ready`` at 0 for 20 cycles. When ``rsp_ready`` rises, the merge can
send the INSERT's response before the ERROR. The scoreboard must accept
either order.

5.6 Directory write against the next issue
------------------------------------------

Run ``hazard``. An INSERT on A issues at edge I, and a PROBE on B arrives so
that it would issue at I + 4. Without the empty slot, the probe reads the
directory in the edge in which the insert writes it.
The test sends an INSERT on A followed by PROBEs on B in each of the next
six cycles, and checks every status and count against the reference model
and the probe latencies against the single empty slot.

5.7 Rehash starved by steady probes
-----------------------------------

Run ``hazard``. An INSERT on A finds its window full and starts a rehash.
Operations on other vertices of the slice then take every slot, so no
rehash group finds a free one. Without the wait limit the rehash never
ends, and the insert on A is never answered. The test grows A to a full
window, sends the insert, then offers PROBEs of other vertices of the slice
in every cycle for 2,000 cycles. It checks that the insert answers ADDED
within the rehash time of the design specification, with every group
waiting no more than ``WAIT_LIMIT + 4`` cycles.

5.8 Insert deferred a second time
---------------------------------

Run ``growth``. Vertices X, Y and Z of one slice each hold a table of 4
buckets whose window is full for the next neighbor, with a free buddy.
INSERTs on X and Y share a beat, so Y is deferred during the rehash of X.
An INSERT on Z that issues just before the rerun of Y resolves first,
finds the engine free and starts its own rehash, and Y is deferred again.
The test sends the beat of Z 8 to 18 cycles after that of X and Y. At every
offset it checks that X, Y and Z answer ADDED with doubled tables, that
the rehash answers come one at a time with X first, and that Y answers
within the bounds of the rehashes that it waits for. It fails unless some
offset answers Z before Y.

6 Running the models
====================

``make model`` builds both verifiers into ``build/model`` and runs them one
after the other. Rumur comes from the Debian package ``rumur``, and the
make target installs nothing. Each model is translated with
``rumur --threads 4 --pack-state off``, compiled with
``cc -O2 -mcx16 -o X X.c -lpthread``, and run under a limit of 300 s. The
target fails when a tool is missing, when a verifier reports an error or an
unhit cover, when it crashes, or when it runs past the limit. It prints the
state count of each model, and each verifier's full report stays in
``build/model/<model>.log``.

A counterexample of section 5 is reproduced by setting its switch to true
in a copy of the model and running the copy the same way. The verifier then
prints the trace.
