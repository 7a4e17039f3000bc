==================================================
signoff-04: make signoff from an Empty Build
==================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
2b167ce with an empty build folder, at 20:46 UTC. The step schedule of that
commit ran the slice's flow at 12 threads with the RTL four-state benches
and the UPF check beside it, then the top's whole flow at 12 threads with
the slice's sign-off (3 jobs) and scan shift beside it. The run was stopped
at 02:00 UTC, unfinished, in the top's detailed routing, so that its
results could land within the working session.
The top's sign-off run, the project's checks of the top and flat timing
did not run, so this run gives no verdict for the top.

2 Steps
=======

The following table gives each step that ended, with its verdict and wall
time as the schedule wrote them.

.. table:: Table 2.1. Steps of signoff-04

   ====================== ======== ========== ==========
   Step                   Verdict  Wall time  Started
   ====================== ======== ========== ==========
   sram-views             pass     0 s        20:46:27
   upf-check              pass     32 s       20:46:27
   fourstate-reset        pass     60 s       20:46:27
   fourstate-power        pass     57 s       20:47:27
   slice-gds              pass     5,168 s    20:46:27
   slice-views            pass     246 s      22:12:35
   scan-shift-slice       pass     81 s       22:16:41
   signoff-slice          pass     2,695 s    22:16:41
   top-gds                not done            22:16:41
   ====================== ======== ========== ==========

3 Slice
=======

The slice's sign-off ended::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check groups of that run ended as follows (excerpt of its log)::

   PASS  lock 2 of 2     PASS  size 2 of 2        PASS  structure 6 of 6
   PASS  design 14 of 14 PASS  lvs 7 of 7         PASS  placement 4 of 4
   PASS  crossings 2/2   PASS  equiv 6 of 6       PASS  grid 7 of 7
   PASS  parasitics 3/3  PASS  electrical 11/11   PASS  slack 30 of 30
   PASS  corners 11/11   PASS  routing 6 of 6     PASS  power 3 of 3
   PASS  exceptions 3/3  PASS  constrained 19/19  PASS  clocks 8 of 8
   PASS  sdc 20 of 20    PASS  coverage 3 of 3    PASS  bench 13 of 13
   PASS  ir 2 of 2       PASS  macros 11 of 11    PASS  gatesim 20 of 20
   PASS  rtl 6 of 6      PASS  drc 3 of 3         PASS  mutants 2 of 2
   PASS  goals 2 of 2

The DRC deck ran on 48 of the die's 238 windows, as the check draws them,
and 13,320 markers in 14 rules that stock blocks break too were not judged. Timing
and power through the SRAMs rest on their typical-only Liberty and the
specification's SRAM power figures, so they are estimates.

This is the first SIGNOFF PASS of the slice, and its figures are the rows
of ``runs/signoff.csv``: setup +37.0 ps, hold +6.2 ps, 17.84 mW at the peak
workload, 30,630 synthesized cells, a die of 22,367 um2. The flow reproduced
slice-14 exactly (31,562 cells, setup +36.7 ps and hold +6.2 ps on the
flow's extraction, worst slew 286.1 ps at SS). The mutant check passed
with four survivors, which mutant-02 has since killed. The stage times at
12 threads are given in the following table.

.. table:: Table 3.1. Slice stage times at 12 threads

   ================== ========= ================== =========
   Stage              Time      Stage              Time
   ================== ========= ================== =========
   1_synth            148 s     9_global_route     324 s
   2_floorplan        32 s      10_detail_route    2,164 s
   3_pdn              92 s      10_eco_extract     29 s
   4_scan             30 s      10_eco             1,310 s
   5_global_place     485 s     11_finish          291 s
   6_detail_place     66 s      gds                14 s
   7_scan_chains      59 s      12_views (3)       244 s
   8_cts              122 s
   ================== ========= ================== =========

Detailed routing (36 minutes) and the routed ECO (22 minutes, most of it a
second whole-die detailed route for 63 nets, see eco-route-01) take 62% of
the slice's 90 minutes.

4 Top
=====

The top was synthesized and placed on the routed slice views, after the
slice, and its grid is the one sized from the IR maps (ir-01), routed here
for the first time. The stage figures are given in the following table.

.. table:: Table 4.1. Top stages of signoff-04 at 12 threads

   ================== ========= ================================================
   Stage              Time      Figures
   ================== ========= ================================================
   1_synth            92 s
   2_floorplan        25 s
   3_pdn              556 s
   4_scan             26 s
   5_global_place     776 s     setup +8.0 ps, 1,423 port buffers at their pins
   6_detail_place     105 s
   7_scan_chains      106 s
   8_cts              428 s     setup +8.8 ps, hold +8.4 ps, 4,850 hold buffers
   9_global_route     704 s     setup -29.9 ps, TNS -657.6 ps, hold +8.4 ps,
                                overflow 0, 27,223 cells
   10_detail_route    stopped   2 h 56 min in, in its 8th pass, with 71
                                violations after the 7th (see below)
   ================== ========= ================================================

The placed top of this run, with the new grid and the port buffers at
their pins, is drawn in ``runs/ase_top_placed.png`` (written from its
6_detail_place.def by ``flow/layout_image.py``). No routed picture exists,
because detailed routing did not end.

At global routing the worst path runs from a response buffer's read
pointer, an x1 scan flop with 11 loads and an output slew of 176.9 ps,
through the merge's grant and lane multiplexers into ``rsp_data``
(-29.9 ps). The next run from ``u_ingress/lane_pending[0]``, a register of
the input group, which is clocked 20 ps after the mean, into the local
queue (-25.7 ps). top-15 took the same database through the last two
stages at 3 threads and ended at -7.4 ps, so these figures also depend on
the thread count.

Detailed routing started at 23:04 UTC and had not ended when the run was
stopped at 02:00 UTC. Its passes, at 12 threads, are given by the router's
own lines. The first pass found 11,800 violations, against 9,711 on top-12
with the old grid::

   [INFO DRT-0199]   Number of violations = 11800.
   [INFO DRT-0267] cpu time = 04:47:13, elapsed time = 00:29:46
   [INFO DRT-0267] cpu time = 06:40:04, elapsed time = 00:41:20
   [INFO DRT-0267] cpu time = 02:49:43, elapsed time = 00:24:05
   [INFO DRT-0199]   Number of violations = 200.
   [INFO DRT-0267] cpu time = 01:39:50, elapsed time = 00:17:45
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0267] cpu time = 00:17:51, elapsed time = 00:10:56
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0267] cpu time = 00:08:49, elapsed time = 00:08:04
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0267] cpu time = 00:09:50, elapsed time = 00:09:38

From the fifth pass on the router works on few tiles and runs on about one
thread, so the last hundred violations took half an hour. The remaining
violations were not read by rule before the stop, and whether the new grid
routes clean is not known. The routed ECO, the finish, the GDS, the top's
sign-off run (and with it DRC, LVS and IR of the new grid), the project's
checks of the final top and flat timing did not run.

5 Build Time
============

The slice's flow and views took 90 minutes, and the top's first seven
stages 27 minutes after them. The schedule now places the top on the
slice's placement abstract beside the slice's clock tree and routing
(commit d668917), which takes those 27 minutes off the longest path. The
top's detailed routing and its routed ECO remain the longest steps, and the
top's sign-off run (1 hour 50 minutes in signoff-03 without a DRC verdict)
follows them, so the whole build does not fit in six hours yet.
