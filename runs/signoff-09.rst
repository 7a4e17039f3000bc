==========================================
signoff-09: Closing Run on Commit 9cc483e
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
9cc483e with an empty build, started at 07:38:06 UTC. Its scripts add to
those of signoff-08 the slice view pin limits (c781bfb), the joined flat
timing beside the top's sign-off (0036b92, d8c0fa6), the far-register move
and the removal of the slice's abstract master at the top's clock tree
(fea2147), and the stream wire repeaters with the slew pass of global
route (9cc483e). Beside it ran the global route trials of top-20 (2
threads, niced).

The run stopped in the top's global route, and ``make signoff`` ended
after 104 minutes with the top and every step that reads it failed.

2 Slice
=======

The slice signed off a sixth time, with every figure of signoff-07 and
signoff-08 (setup +35.5 ps, hold +6.2 ps)::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its views were ready at 08:46:22, 68.3 minutes after the start (75.7 in
signoff-08). The slice's detailed route took 1,651 s at 12 threads.

3 Top global route
==================

The top's clock tree moved one register (a power control synchronizer
flop, 40.6 um from its leaf buffer, to one 19.5 um away) and removed the
abstract's slice master. It ended at setup +8.5 ps, hold +8.7 ps and
25,720 cells. Global route placed 319 stream wire repeaters and repaired
190 slew pins in its first pass. Its new slew pass then stopped on a route
that the first pass's incremental routes had left short of three of a
clamp enable's pins::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_slice\[7\].u_clamp/load_slew18154/Y' and net 'g_slice\[7\].u_clamp/net18153' at grid (631275, 147915): found route to 31 pins, expected 34
   Error: 9_global_route.tcl, 339 RSZ-0074
   flow: ase_top 9_global_route failed

The same stage on a copy of the run's clock tree database stopped in the
same way. Commit 60eb88e routes every net afresh before the slew pass,
and follows a stream wire through a repair buffer beside its pin buffer.
On the same copy it placed 408 repeaters, the slew pass repaired 23 nets
with 31 buffers, and the stage ended at setup +1.4 ps, hold +10.1 ps,
overflow 0 and 26,566 cells.

.. table:: Table 3.1. Steps of signoff-09

   ======================== ======== ========
   Step                     Verdict  Time
   ======================== ======== ========
   slice-abstract           pass     620 s
   top-scan-chains          pass     1,235 s
   slice-gds                pass     3,301 s
   slice-views              pass     175 s
   signoff-slice            pass     1,902 s
   scan-shift-slice         pass     49 s
   scan-shift-top           pass     246 s
   fourstate-reset          pass     35 s
   fourstate-power          pass     27 s
   upf-check                pass     24 s
   top-gds                  FAIL     952 s
   signoff-top              FAIL     270 s
   flat-timing and the
   other top layout steps   FAIL     under 10 s each, no top database
   ======================== ======== ========

The top's sign-off ran on the missing layout and failed every check that
reads it. Its ``--record`` wrote the bench figures of the top into the
clone's ``runs/signoff.csv``, which is not copied here, so the table keeps
signoff-08's top rows.
