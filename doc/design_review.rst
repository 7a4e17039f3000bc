==========================================
Ullmannite-ASE Design Review
==========================================

1 Findings
==========

The architecture of Ullmannite-ASE was checked in two passes, and every
fault found was fixed in the architecture or kept for a stated reason.
Table 1.1 gives each fault with the case that fails, its severity, the fix
or the reason for none, and the test or run that covers it. Testbench runs
are named by their ``+test`` value (design specification, section 8.2),
and flow and sign-off runs by their run records.

.. list-table:: Table 1.1. Review findings
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With one feed point per bump and the bumps of a net 7,500 um2 apart,
       the top's VDDS drop read about 2.9% against a share of 1.8%. The
       kit's SRAM Liberty added about 2.3 mW of clock energy and leakage per
       macro to the 1.8 and 1.1 mW estimates.
     - serious
     - Each bump is modelled as its pad, a set of feed points on wide M9 and
       M8 straps. The 2.4% budget is shared as 0.4% in the slice and 2.0% in
       the top. Sign-off reads a run-time copy of the SRAM views without
       power groups (design specification, section 5.4).
     - ``signoff`` ir at both levels on the workload run. The slice
       passes at 0.32% (signoff-02). The top failed at up to 3.53% with
       its first grid (signoff-03) and passes on the redrawn grid at up
       to 1.72% on the finished top of signoff-10 (signoff-10)
   * - R2
     - With a dispatch register per slice and wide response lanes, the
       middle of the spine needed about 1,900 horizontal tracks of about
       1,650.
     - serious
     - One broadcast dispatch bus with lane enables, and a narrow slice
       response that carries the index and no neighbor. The middle now
       carries 906 signals on about 1,625 tracks (design specification,
       section 5.3).
     - Global-route congestion report of the top, with overflow 0 from
       top-11 on, after 424 at the west DMA entry in top-10
   * - R3
     - The hit latency used all 11 cycles, and lane 1 of two hits on one
       slice took 12.
     - serious
     - No dispatch or capture register in the top, and latency counted
       between transfer edges. A hit takes 9 cycles, and 10 for lane 1 of a
       same-slice pair.
     - ``latency``, with ``hit_latency_cycles`` at most 11
   * - R4
     - The bank write of an insert collided with the window read of the
       operation issued three cycles later, and its directory write with
       the next issue.
     - serious
     - The directory write comes one edge before the bank write, the issue
       logic leaves that issue cycle empty, and the entry retires once the
       bank write is captured.
     - ``hazard``, back-to-back updates and probes on different vertices of
       one slice
   * - R5
     - With first-fit allocation vertex B took the buddy of vertex A, so A
       answered SPILL at 17 neighbors with 254 of 256 runs free.
     - serious
     - Runs are allocated in bit-reversed order, and the buddy is marked in
       use when a rehash starts.
     - ``growth``, to 1,024 buckets and to SPILL with a taken buddy
   * - R6
     - A vertex that receives an operation every 16 cycles during a
       535-cycle rehash fills the in-flight table and stalls its slice, then
       the whole input stream.
     - serious
     - None. Operations on a rehashing vertex must wait until the rehash
       ends, so the behaviour stays. The interface specification (section
       4.4) and the design specification (section 4.5) state the rate at
       which the stream stalls, and the throughput target is for distinct
       vertices.
     - ``hazard``, hot vertex under rehash
   * - R7
     - A beat offered in the first cycle of a core reset was counted as
       accepted by the ingest block and then lost.
     - serious
     - ``op_ready`` is the ready register ANDed with the output of the core
       reset synchronizer, so no beat is taken while the core logic is in
       reset.
     - ``reset``, core reset in traffic and an access in the first cycle
       after it
   * - R8
     - After a power fault the top kept stale credits for a reset slice, a
       barrier waited for answers that never came, beats were accepted while
       the slices were off, and a core reset did not start the power
       sequence.
     - serious
     - A core reset enters the sequencer at OFF, ``op_ready`` is 1 only in
       ON, every slice reset restores that slice's credits, response buffer
       and outstanding count, and barriers wait for empty queues.
     - ``power``, a fault followed by traffic and STATUS, and ``reset``,
       random start states
   * - R9
     - Unknown values reached top registers and ``scan_out`` after wake, and
       the kit's SRAM model ORs writes and drives unknown read data when
       idle.
     - serious
     - Top registers fed by a slice load only with a valid bit that has a
       reset, ``scan_out`` is ANDed with ``scan_en``, the project uses its
       own SRAM model, and INIT sweeps the inline store with the directory.
     - Four-state power-down and power-up simulation and four-state reset
       simulation, both passing on the RTL, on the netlists of signoff-03
       and slice-14 (fourstate-01, fourstate-02) and on the final netlists
       of both levels of signoff-10 (signoff-10)
   * - R10
     - A beat accepted as DRAIN began stayed in the skid register, and a
       CLEAR resumed traffic before the 256-cycle sweep had ended.
     - serious
     - DRAIN stops acceptance only and keeps dispatching, and CLEAR is
       answered only after every slice reports ``ctl_ready``.
     - ``power``, off request during a full-rate burst, and ``config``,
       CLEAR and INSERT in one beat
   * - R11
     - An ERROR answered by the top overtook an earlier response for the
       same vertex.
     - minor
     - None in the design. ERROR is exempt from the per-vertex order
       (interface specification, section 4.2).
     - ``basic``, invalid lanes among valid lanes on one vertex
   * - R12
     - In shift mode an ICG with SE held at 1 passes no clock edge in
       OpenSTA, so the flow would leave the gated registers untimed.
     - minor
     - The flow's shift-mode SDC leaves ``scan_en`` free, and only the
       sign-off shift mode holds it at 1 (design specification, section
       6.4).
     - ``signoff`` timing, shift-mode hold behind the clock gates. It
       missed by 24.1 ps at SS at the top in signoff-03 (fourstate-02,
       Table 3.1) and passes on the finished top of signoff-10, where
       the slack check passes 35 of 35 items (signoff-10)
   * - S1
     - A barrier that dispatched operations younger than its packet let a
       CLEAR erase acknowledged inserts, with CLEAR in lane 0 and an INSERT
       in lane 1 and in the next beat.
     - serious
     - The barrier dispatches only older operations and holds younger ones
       until the CFG_ACK has left the top (interface specification,
       section 4.3).
     - ``config``
   * - S2
     - Steady probes to one slice would starve its rehash forever.
     - serious
     - The issue logic bounds the wait of the rehash (design specification,
       sections 4.5 and 4.7).
     - ``hazard``, steady probes during a chain of rehashes, checked
       against the bound of 4N + 8 cycles for each
   * - S3
     - A core reset or power fault during DRAIN left ``pm_ready_off`` at 0
       while ``pm_off_req`` stayed at 1, and neither side could move.
     - serious
     - ``pm_ready_off`` is 1 in OFF whenever the synchronized off request
       is 1 (interface specification, section 6.2).
     - ``power``, core reset and power fault in DRAIN, and the Murphi
       message model
   * - S4
     - An asynchronous reset assertion changed ``op_ready`` and the valid
       flops seen by running neighbors late in a cycle, away from any clock
       edge.
     - serious
     - Both edges of each reset are synchronized through plain flops
       (interface specification, section 5).
     - ``reset``, with an assertion that these outputs change only after a
       clock edge
   * - F1
     - With answers held under ``rsp_ready`` at 0, a power fault reset the
       merge at the edge after the fault was reported and the response
       buffers one edge later. In between the merge loaded a beat of two
       answers to operations accepted before the fault and held it through
       OFF, WAKE, RELEASE and INIT, so it was transferred after the host's
       discard window.
     - serious
     - The response buffers and the configuration barrier are emptied by
       the fault as well, so every store of the top that holds responses is
       emptied at one edge (design specification, section 3.4).
     - ``power``, a power fault and a core reset with responses held under
       ``rsp_ready`` at 0 and with a CFG_READ waiting for them,
       ``rsp_valid`` checked in every cycle from the fault until a new
       operation is answered. Fails before the fix (bench-01)
   * - F2
     - Two vertices of one slice whose windows were full, in one beat or
       while the first one's rehash ran. The second answered SPILL although
       its buddy run was free.
     - serious
     - The second insert keeps its in-flight entry and runs again once the
       rehash engine is free, and checks its buddy then (design
       specification, section 4.5).
     - ``growth``, rehash pairs at 4 and 32 buckets, in one beat and four
       beats apart. Fails before the fix (bench-01)
   * - F3
     - Timing-driven placement put buffers on VDD between slice output pins
       and their clamp gates. With VDDS cut their inputs float.
     - serious
     - Slice output nets are do-not-touch from global placement on, so
       each clamp gate is the only load of its slice output (design
       specification, section 5.2).
     - The floorplan check of the top, which fails when any cell other
       than a clamp gate reads a slice output pin. It found 230 buffers on
       the placed top before the fix and none after (top-23), and none
       of the 488 nets on the finished top of signoff-16

2 Method
========

Each pass worked concrete cases through the architecture step by step.
The cases covered area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the design's hazards. A fault was recorded only with a case that fails.
The first pass gave R1 to R12, and the second, of the revised
architecture, gave S1 to S4. F1 to F3 are faults of the laid-out design,
each shown by its failing case, and their fixes changed the architecture.

The first pass also recomputed the following figures:

- The one-to-one vertex hash and the rehash split with wrapped entries
- The directory field widths, 40 of 64 bits
- The slice and top outlines
- The pin and M7 track counts at the north edge
- The IR budget of 3% / 1.25 = 2.4%
- The three-cycle DMA path
- The SRAM-to-address and compare paths within the period
