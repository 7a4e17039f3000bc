=====================================================
signoff-05: Closing Run on the New Schedule, Stopped
=====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
e6ad461 with an empty build, started at 02:29:55 UTC. It was the first
whole build on the schedule of commit d668917, in which the top is
synthesized and placed on the slice's placement abstract beside the
slice's clock tree and routing.

The top's detailed route was not reached. While the slice was routing, a
route of the west strip of the signoff-04 top showed where that top's
detailed route had kept its markers, and a fix of the top's hold repair
was tried on the same database (top-16). The top's flow in this run had
the old hold repair, so its detailed route would have repeated that of
signoff-04. The top's stage step was therefore stopped at 04:08 in global
routing, after its clock tree, and the top's sign-off run was stopped at
its start, so that top-16 could have the cores. Every step that needs the
top's final database failed as a result.

2 Results
=========

Table 2.1 gives each step's verdict and wall time as ``make signoff``
printed them.

.. table:: Table 2.1. Steps of signoff-05

   ======================== ======= ========= =====================================
   Step                     Verdict Wall time Note
   ======================== ======= ========= =====================================
   slice-abstract           pass    1,043 s   slice synthesis to placement abstract
   top-scan-chains          pass    1,572 s   top synthesis to scan chains, 3 threads
   slice-gds                pass    3,968 s   slice clock tree to GDS, 12 threads
   slice-views              pass    236 s     three Liberty views and the LEF
   top-gds                  FAIL    662 s     stopped in global routing
   signoff-slice            pass    2,486 s   3 jobs
   scan-shift-slice         pass    75 s
   scan-shift-top           pass    351 s     on the top's stitched netlist
   fourstate-reset          pass    70 s
   fourstate-power          pass    68 s
   upf-check                pass    32 s
   signoff-top              FAIL    41 s      stopped at its start
   bump-sources-check       FAIL    1-8 s     no top database
   check-slvt               FAIL    1-8 s     no top database
   check-outline            FAIL    1-8 s     no top database
   fourstate-netlist-reset  FAIL    1-8 s     no top database
   fourstate-netlist-power  FAIL    1-8 s     no top database
   flat-timing              FAIL    1-8 s     no top database
   ======================== ======= ========= =====================================

The slice's sign-off ended as in signoff-04, with the same figures::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4048.9 ... power_mw=17.838 period_ns=1.25 setup_slack_ns=0.036995 hold_slack_ns=0.006179

The slice was ready for the top at 03:57, 87 minutes after the start. Its
stages took, in seconds at 12 threads: synthesis 166, floorplan 36, grid
105, scan 30, placement 576, detailed placement 59, abstract 71, scan
chains 65, clock tree 99, global route 230, detailed route 2,085, ECO
1,245 (of which 1,216 in the ECO's repair and reroute), finish 231, GDS
12 and views 235. The top's synthesis and placement on the abstract took
26 minutes at 3 threads beside it (grid 466 s, placement 766 s), so the
new schedule took the top's first seven stages, 28 minutes in signoff-04,
off the critical path.

The top's clock tree stage at 12 threads, on the placement made on the
abstract, gave setup +7.2 ps on ``clk_core``, +33.1 ps on ``clk_dma``, hold
+8.0 ps, 4,986 hold buffers and 26,969 cells, against +8.8 ps, +48.2 ps,
+8.4 ps, 4,850 and 26,897 in signoff-04 on the views.

3 Outcome
=========

The slice's part of the build takes 87 minutes and its sign-off 41 more
beside the top's flow. The top's flow after the slice, its sign-off and
the project checks on the final databases did not run. The top's hold
repair changed after this run (top-16).
