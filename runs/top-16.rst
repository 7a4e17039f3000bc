=====================================================
top-16: Hold Cells Beside the West Pins and the Route
=====================================================

1 Cause
=======

The top's detailed route in signoff-04 went from 11,800 markers after its
first pass to 71 after its seventh, and from the fifth pass on it ran on
about one thread for 8 to 10 minutes a pass. The router writes no marker
report before its tenth pass, so the markers were placed by routing parts
of the same global route alone. A script of the run (not committed) read
the signoff-04 ``9_global_route.odb``, kept the guides of the nets that lie
wholly inside one box, cut the die and the gcell grid to that box and ran
``detailed_route`` with a marker report after every pass. Cell counts by
kind in 10 um bins came from the same database.

The densest bins of the top lie in the strip between the west edge and
the west slices, beside the DMA input pins (up to 788 cells in 100 um2).
That strip (x 0 to 10 um, y 140 to 214 um) held 2,305 hold buffers, 514
input port buffers and 319 taps. The 513 DMA inputs need hold delay
because their hold budget is an input delay of 0 and takes the full 5% OCV
on about 660 ps of ``clk_dma`` latency at both ends, and the resizer's
hold buffer was a BUFx2_ASAP7_75t_R, so each input took about four.

The route of the west box (x 0 to 45 um, y 140 to 214 um, 4,377 nets) at 3
threads::

   [INFO DRT-0199]   Number of violations = 1633.
   [INFO DRT-0199]   Number of violations = 936.
   [INFO DRT-0199]   Number of violations = 280.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0267] cpu time = 00:36:08, elapsed time = 00:13:05, ...
   [INFO DRT-0199]   Number of violations = 0.

Every one of the 52 markers of the fifth and sixth passes lay at x 2 to
4 um and y 161 to 171 um, among the input port buffers and their hold
buffers (22 shorts, 18 end-of-line keep-outs, mostly on M2 and M4). The
box on the north edge with the stream port buffers (x 300 to 410 um, y 330
to 355 um, 432 nets) routed with no marker in its first pass.

2 Fix
=====

The top's hold repair now runs twice (``repair_hold`` in
``flow/common.tcl``, used by the clock tree, global route and ECO stages).
The first pass frees the kit's LVT delay cells HB1xp67 to HB4xp67, which
the platform bars with every other xp cell, and holds the RVT buffers out,
so that the resizer picks HB4xp67 as its hold cell. The second pass keeps
the usual buffer for paths whose setup slack leaves no room for a delay
cell. The slice's hold repair is unchanged.

3 Results
=========

The clock tree and global route stages ran again from the scan-stitched
top of signoff-04, at 3 and 4 threads, with the new hold repair. Table
3.1 compares them with signoff-04. Global-route figures depend on the
thread count (top-15), so its setup and hold figures are compared with
top-15's run at 3 threads as well.

.. table:: Table 3.1. Hold repair with delay cells

   ================================== ============== ============== ==============
   Item                               signoff-04     top-15         top-16
   ================================== ============== ============== ==============
   Hold cell                          BUFx2 (RVT)    BUFx2 (RVT)    HB4xp67 (LVT)
   Clock tree setup / hold            +8.8 / +8.4 ps +8.8 / +8.4 ps +8.0 / +8.5 ps
   Global route threads               12             3              4
   Global route setup, ``clk_core``   -29.9 ps       -7.4 ps        -12.4 ps
   Global route setup, ``clk_dma``    +26.3 ps       +3.8 ps        +2.5 ps
   Global route TNS                   -657.6 ps      -60.3 ps       -48.8 ps
   Global route hold                  +8.4 ps        -1.7 ps        -3.3 ps
   Hold cells                         4,958          --             3,003
   Hold cells in the west strip       2,305          --             769
   Cells                              27,223         27,236         25,263
   West box route, markers by pass    1,633 / 936 /  --             547 / 43 / 7 / 0
                                      280 / 72 / 52
   West box route, wall time          34 min         --             9 min
   ================================== ============== ============== ==============

The worst hold path at global route is the operation input ``op_data[31]``
into ``u_ingress/skid_beat[145]`` at FF, which carries no hold cell. The
second hold pass found no violation inside the stage, so the miss came
with the final incremental route and legalization, as in top-15 at 3
threads. The routed ECO repairs hold on extracted parasitics.

The whole top was then routed from this global route at 12 threads, with
nothing else on the machine but the sign-off of signoff-05's slice (3
jobs) for its first 30 minutes. The route ended clean::

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:43:26, elapsed time = 02:35:55, memory = 12876.93 (MB), peak = 17101.2 (MB)
   flow: 10_detail_route drc 0

Table 3.2 gives its passes beside those of signoff-04, which was stopped
in its eighth pass.

.. table:: Table 3.2. Detailed route of the whole top, 12 threads

   ====== ======================= =======================
   Pass   signoff-04              top-16
   ====== ======================= =======================
   0      11,800 in 30 min        10,204 in 28 min
   1      2,678 in 41 min         1,714 in 45 min
   2      1,703 in 24 min         1,407 in 30 min
   3      200 in 18 min           83 in 17 min
   4      124 in 11 min           13 in 9 min
   5      118 in 8 min            13 in 4 min
   6      71 in 10 min            0 in 24 min
   Total  2 h 56 min, stopped     2 h 38 min, clean
   ====== ======================= =======================

4 Outcome
=========

The top now routes clean, and the hold cells that crowded the west pins
are gone, but the route still takes 2 hours 38 minutes, most of it in the
first three passes over the whole die. Hold at global route missed by
3.3 ps on an input path without any hold cell, which the routed ECO is
there to repair. The top's database of this run was finished without the
ECO, streamed, and checked by the sign-off command in three runs by kind
(section 5).

5 Finish and Sign-off
=====================

The routed database was taken to the finish stage as it was, without the
routed ECO, so that the sign-off command could read a routed top within
the session. The finish placed 2,109,657 fillers and reported on the
flow's own extraction::

   flow: 11_finish clk_core setup -42.4 ps
   flow: 11_finish clk_dma setup 67.6 ps
   flow: 11_finish register to register setup -20.9 ps
   flow: 11_finish tns -438.2 ps
   flow: 11_finish hold 5.0 ps

The worst setup path runs from ``op_data[53]`` through an HB4xp67 hold
cell of the clock tree stage (83.3 ps at SS), the wire from the north edge
to the spine and the lane decode into ``u_dispatch/go_dispatch0_q``. The
delay cell went onto this operation input because the clock tree stage
saw enough setup slack there, and routing took that slack away. A trial
that let the first pass take only paths with 150 ps of setup slack left
the clock tree stage unchanged (the same cell on the same path, 24,946
cells against 24,947), so the stage's setup figures for these inputs
cannot keep delay cells off them. This is a weakness of the change, and
the operation inputs need a hold repair of their own. The worst
register-to-register path is the response buffer read pointer into
``rsp_data`` (-20.9 ps), as in signoff-04.

The sign-off command then ran on the finished top of this run in three
runs by kind, each with its own output folder (``--only timing`` at 4
jobs, ``--only layout`` at 3, ``--only decks`` at 5), not as a whole run
and without ``--record``. Its lines at the time of this record::

   PASS  lvs          7 of 7 items passed, 1221 s
   PASS  placement    4 of 4 items passed, 1201 s
   PASS  power        4 of 4 items passed, 1202 s
   PASS  macros       7 of 7 items passed, 1770 s
   PASS  grid         9 of 9 items passed, 2113 s
   PASS  parasitics   3 of 3 items passed, 2048 s
   PASS  corners      14 of 14 items passed, 2049 s
   OPEN  slack        33 of 35 items passed, 2049 s
         fail setup/func/SS: -0.043898 ns (at least 0), op_data[53] to u_dispatch/go_dispatch0_q$_SDFF_PP0_/D; 34 of 10585 endpoints miss, by 0.459 ns in all
         fail setup/sleep/SS: -0.043898 ns (at least 0), ...
   OPEN  electrical   8 of 15 items passed, 2046 s
         fail slew/func/SS: 128 pins over; worst wire12057/A 0.4677 ns (at most 0.32), output1394/A 0.4501 ns (at most 0.32)
         fail slew/func/TT: 62 pins over; worst u_ingress/_1603_/A1 0.4209 ns (at most 0.32), ...
         fail slew/func/FF: 48 pins over; ...

Hold passes in every mode at every corner. The worst hold path is
``u_dispatch/ready_q[7]`` into ``u_dispatch/grant1_q[7]`` at +5.0 ps at FF
and +5.4 ps at SS, in func, sleep and shift alike. The slice boundary's
hold misses of signoff-03 (-24.7 ps at SS, -21.5 ps at FF) and its shift
hold miss (-24.1 ps) are gone. The slew misses are the ones that the
routed ECO, which this run left out, repairs: the worst sits on the
operation input wires from the north edge to the spine (``wire12057``,
``u_ingress``) and on output port buffers.

Not run or not finished at the time of this record: the clocks, sdc,
constrained and exceptions checks of the timing run, routing and IR of the
layout run, and DRC. The function, logic and project checks were not run
on this database. These results belong to a database without the routed
ECO, on the placement of signoff-04 and the scripts of commit a3b3a23, so
they are not a sign-off of the top.

Later lines of the same runs::

   FAIL  ir           3 of 4 items passed, 3630 s
         fail pending/drop/*: nothing fails under the pending row ase_top:ir:drop/*: remove the row
   FAIL  clocks       18 of 19 items passed, 3457 s
         fail pending/slew/*: nothing fails under the pending row ase_top:clocks:slew/*: remove the row
   PASS  sdc          33 of 33 items passed, 3460 s
   PASS  constrained  26 of 26 items passed, 3457 s
   PASS  exceptions   3 of 3 items passed, 3457 s

The drop read by the command's analysis is VDD 1.61%, VDDS 1.20% and VSS
1.70% against the top's 2.0%, and clock-pin slew passes, so both pending
rows were removed. The layout run ended with::

   PASS  routing      6 of 6 items passed, 4141 s
   figures: die_area_um2=2.5201e+05 core_area_um2=2.4971e+05 cell_area_um2=3878.7 wire_length_um=8.0703e+05 power_mw=170.93
   SIGNOFF FAIL ase_top (not signed off): 5 passed; failed: ir; ...

Its one failure is the stale pending row of the IR check, which is gone
now. The routed top has no router marker, open or short in the command's
own check. The decks run ended with::

   PASS  lvs          7 of 7 items passed, 1221 s
   FAIL  drc          3 of 4 items passed, 5986 s
         fail pending/*: nothing fails under the pending row ase_top:drc: remove the row
         note: the deck ran on 512 of the die's 2556 windows; --seed draws others
         note: 342040 markers lie in 17 rules that stock blocks break too, and are not judged

This is the first DRC verdict on a top GDS. No rule beyond those that
stock blocks break was found in the 512 windows that the command drew,
and the pending DRC row was removed. The other 2,044 windows were not
checked. The run took 1 hour 40 minutes at 5 jobs.
