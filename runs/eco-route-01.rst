==================================================
eco-route-01: Detailed Routing of the Routed ECO
==================================================

1 Cause
=======

The routed ECO stage (10_eco) removes the wires of every net on a new,
resized or moved cell, reroutes those nets globally in incremental mode
and then calls a plain ``detailed_route``. On the top of top-12 that call
took 2 hours 10 minutes at 6 threads for 241 nets, and on the slice of
slice-14 33 minutes at 4 threads for 63 nets. Its first two passes walk
every tile of the die, as the full route does::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 4988.
   [INFO DRT-0267] cpu time = 04:02:39, elapsed time = 00:46:25, memory = 14002.21 (MB), peak = 15867.55 (MB)

The router's source (OpenROAD, detailed router, its pass schedule and
worker set-up) was read for the cause. On a database that already holds
wires the router runs its first three passes in its incremental ripup
mode, which reroutes only nets without wires. These passes still cover
the whole gcell grid, no tile is skipped in the first two, and each tile
builds its search graph and checks its rules for every net that crosses
it. Only the first pass routes a net that has no wires, so a later start
cannot route the changed nets. ``detailed_route`` has no region or ECO
option in the installed version (26Q2).

2 Trials
========

All trials ran on the slice at 2 threads beside a 12-thread build, so
their wall times are high.

.. table:: Table 2.1. Trials on the slice

   ======================================== =============================================================
   Trial                                    Result
   ======================================== =============================================================
   One incremental pass, then repair passes The incremental pass still walked every tile, 30% after 10 min
   Die and gcell grid cut to one region     Passes 0 and 1 in 1.4 min each and under 3 GB, but two M1/M2
   (2.7% of the slice)                      spacing markers beside old wires stayed through 16 passes
   A second region in the same session      Track assignment failed (DRT-0406, no vertical tracks)
   Unchanged nets held as fixed wires       Not routed: the router's patches of the old nets cannot be
                                            read from Tcl
   ======================================== =============================================================

Pin access alone takes about 8 minutes a session at 2 threads, and the
changed nets of the slice's ECO span about 63% of its die, so a single
region gains little.

3 Outcome
=========

No change was made to the stage. It now skips detailed routing when no net
changed (commit 2b167ce), which costs nothing, but every other ECO pays a
whole-die detailed route. This remains the longest part of the top's flow
after its own detailed routing. A router session for each cluster of
changed nets, each paying pin access, is the only route found with the
installed router, and it was not tried.
