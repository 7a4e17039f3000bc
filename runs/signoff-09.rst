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

4 Continuation from the clock tree database
===========================================

The top was then taken on from the run's own clock tree database, outside
``make signoff``, in the same build: the global route database of the trial
of commit 60eb88e on a copy of it (8 threads, section 3) was copied in,
and detailed route, routed ECO and finish ran with the scripts of that
commit at 12 threads, followed by the GDS. ``make`` itself could not take
the build on, because 60eb88e changes a script that the slice's global
route shares, and make would have routed the slice again. The top's
sign-off then ran on a subset of its checks (section 5), since the whole
run would have ended past the session.

Detailed routing ended with no violation after 88.9 minutes at 12 threads,
with nothing else of the build beside it (117 minutes in signoff-08).

The routed ECO found 6 slew pins at SS, where signoff-08 had found 49, and
none of them on a stream wire. All are slice scan inputs behind the view
pin limit of commit c781bfb, worst ``g_slice[5].u_slice/scan_in[3]`` at
396.1 ps::

   flow: 10_eco before slow slew violators 6, capacitance violators 0, worst slew 396.1 ps (g_slice[5].u_slice/scan_in[3], limit 320.0)
   flow: 10_eco before setup -6.2 ps, hold 8.2 ps
   flow: 10_eco clk_dma trim swaps 5 (L>SL 4 L>R 1)
   flow: 10_eco after swaps slow slew violators 5, capacitance violators 0, worst slew 386.2 ps (g_slice[5].u_slice/scan_in[3], limit 320.0)
   flow: 10_eco after swaps setup 10.5 ps, hold 6.5 ps
   flow: 10_eco cells added 9, resized 0
   flow: 10_eco cells moved or changed 9, nets rerouted 18

The resizer put 9 buffers on 16 of these nets, and the routed ECO's
incremental route took 18 nets through five passes of the whole die
(1,058 violations after the first, none after the fifth). After
extraction 5 pins at SS were left, all at the scan inputs of slices 5 and
6 and on one wire buffer of the same wires::

   flow: 10_eco after slow slew violators 5, capacitance violators 0, worst slew 375.1 ps (g_slice[5].u_slice/scan_in[0], limit 320.0)
   flow: 10_eco after fast slew violators 2, capacitance violators 0, worst slew 343.4 ps (g_slice[5].u_slice/scan_in[0], limit 320.0)

Their wires run from the scan pin buffers on the south edge (y = 1.6 to
8.6 um) to the south slices' scan inputs on the slices' port edge
(y = 145.4 um), 137 to 144 um, the same case as the stream wires across
the north row. Commit 47275d6 gives them repeaters in the south row's
channels. It has not been run through global route.

.. table:: Table 4.1. Routed ECO of the top, signoff-08 against signoff-09's continuation

   ============================== ============ ============
   Figure                         signoff-08   signoff-09
   ============================== ============ ============
   Slew pins at SS before         49           6
   Worst slew at SS before        780.9 ps     396.1 ps
   Slew pins at SS after          27           5
   Worst slew at SS after         422.5 ps     375.1 ps
   Stream wire pins after         27           0
   Setup at SS after              +10.5 ps     +10.7 ps
   Hold after                     +6.8 ps      +8.1 ps
   Cells added                    18           9
   Nets rerouted                  47           18
   Stage time                     3,824 s      5,425 s
   Top cells after                25,546       26,575
   SLVT cells after               86           74
   ============================== ============ ============

The stage took longer than in signoff-08 because a local CI run shared
the machine with its incremental route.

5 Checks on the continuation
============================

Finish took 18 minutes and the GDS followed at 13:04:33. The project's
checks ran on the finished databases of both levels, and all but flat
timing passed: SLVT share (top 74 of 26,575 cells, 0.3%), outline and
channels (widest 9.99 um), the bump feed points, and the four-state reset
and power cycle on the final netlists (1,182 DMA beats checked, no unknown
top register or output). Flat timing with the joined crossing nets passed
setup and hold in every mode at SS and FF and failed slew only::

   flat: pass func SS setup wns 10.7 ps tns 0.0 ps
   flat: pass func SS hold wns 7.4 ps tns 0.0 ps
   flat: FAIL func SS slew 5 pins over the limit, worst g_slice[5].u_slice/hold5333/A at 375.25 ps
   flat: pass func FF hold wns 6.2 ps tns 0.0 ps
   flat: FAIL func FF slew 2 pins over the limit, worst g_slice[5].u_slice/hold5333/A at 343.53 ps

On signoff-08's levels the same script had read 506 slew pins at SS.

The sign-off command ran on a subset of its checks, without
``--record``::

   signoff run signoff/ase_top.toml --only parasitics,corners,slack,clocks,electrical,macros,placement,routing,grid,lvs,drc,structure,equiv -j 11 --out build/signoff/ase_top_part

By the time this record was written it had passed equiv, structure,
placement, grid, macros (the slice LEF comparison that failed in
signoff-08), LVS, DRC (the command's 512 windows), parasitics, corners and
slack in every mode at every corner, and failed electrical on the scan
wires alone::

   PASS  macros       7 of 7 items passed, 2199 s
   PASS  lvs          7 of 7 items passed, 2712 s
   PASS  drc          3 of 3 items passed, 3232 s
   FAIL  electrical   8 of 15 items passed, 3306 s
           fail slew/func/SS: 5 pins over; worst g_slice[5].u_slice/scan_in[0] 0.3751 ns (at most 0.32), wire12732/A 0.3466 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst g_slice[5].u_slice/scan_in[0] 0.3544 ns (at most 0.32), wire12732/A 0.3429 ns (at most 0.32)
   PASS  slack        35 of 35 items passed, 3307 s
   PASS  corners      14 of 14 items passed, 3307 s

The verdicts of clocks and routing were not in when the session ended.
Power, IR drop, the function checks and the project's scan shift on the
finished top were not run on the continuation.

The finished top of the continuation is in ``runs/ase_top_signoff09.png``
(``flow/layout_image.py`` on its ``11_finish.def``). The stream wire
repeaters stand in the middle channel between the north slices, above
the spine's ingress and dispatch logic.
