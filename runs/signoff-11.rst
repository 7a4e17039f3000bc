===========================================
signoff-11: Closing Run on Commit f157c1c
===========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
f157c1c with an empty build, started at 21:37:24 UTC. Its scripts differ
from those of signoff-10 in one respect: global route measures a load on
a slice at its pin, not at the slice's origin (29e1f18). The pending rows
of the top's slew and of flat timing were removed before the clone, on
the global route of top-22. Beside the run ran the slice's release run,
niced, during the top's detailed route, and the top's release run at 4
jobs, from the top's GDS on (section 7).

2 Slice
=======

The slice signed off an eighth time, with the figures of signoff-07 to
signoff-10 (setup +35.5 ps, hold +6.2 ps, 31,543 cells)::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its views were ready at 22:40:15, 62.9 minutes after the start (81.1 in
signoff-10). The slice's detailed route took 1,469 s and its routed ECO
921 s at 12 threads, beside the top's placement at 3 threads. Its release
run, at 2 jobs and niced beside the top's detailed route, passed::

   signoff run signoff/ase_slice.toml -j 2 --release --out build/signoff/ase_slice_release
   SIGNOFF PASS ase_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top to global route
=====================

The top's clock tree stage gave the figures of signoff-09 and signoff-10
(setup +8.5 ps, hold +8.7 ps, 25,720 cells). Global route at 12 threads
placed 470 repeaters in the slice channels, 12 more than signoff-10, one
on each scan input wire of slices 5, 6 and 7, and ended at setup +0.2 ps,
hold +10.0 ps, overflow 0 and 26,618 cells, in 855 s::

   flow: 9_global_route 470 stream and scan wire repeaters in the slice channels
   flow: 9_global_route clk_core setup 0.2 ps
   flow: 9_global_route hold 10.0 ps
   flow: 9_global_route cells 26618, clock buffers 760, cell area 4102.6 um2, SLVT 64 (0.2%), utilization 73.5%

The same stage gave setup +1.7 ps on signoff-10's clock tree database at
8 threads (top-22), in line with the thread dependence of top-15.
Detailed route ended with no violation after 5,223 s (87.1 minutes) at 14
threads, 11.5 minutes less than in signoff-10.

4 Routed ECO
============

The routed ECO found one slew pin at SS, 327.7 ps on a stream repeater's
input, and took it under the limit by cell swaps alone. It added no cell
and rerouted no net, so it ended in 367 s (63.9 minutes in signoff-10)::

   flow: 10_eco before slow slew violators 1, capacitance violators 0, worst slew 327.7 ps (u_merge/stream_repeater21604/A, limit 320.0)
   flow: 10_eco before setup -8.1 ps, hold -2.8 ps
   flow: 10_eco clk_dma trim swaps 3 (L>SL 2 L>R 1)
   flow: 10_eco hold swaps 31 (L>R 31)
   flow: 10_eco slew swaps 1 (R>L 1)
   flow: 10_eco setup swaps 10 (L>SL 10)
   flow: 10_eco after swaps slow slew violators 0, capacitance violators 0, worst slew 302.1 ps (u_dma_stage2/out_data[229]$_DFF_P_/D, limit 320.0)
   flow: 10_eco after swaps setup 10.9 ps, hold 6.1 ps
   flow: 10_eco no net changed, every route kept

No scan input of a slice reads over 320 ps. The worst slew at SS is now
302.1 ps on a DMA register input, against 375.1 ps at slice 5's scan
input in signoff-10.

5 Finish and the project's checks
=================================

Finish took 1,345 s and the GDS 81 s at 12 threads. The top's GDS was
written at 00:56:24, 3 h 19.0 min after the start (4 h 43.8 min in
signoff-10). The finished top holds 26,618 cells, 76 of them SLVT (0.3%),
with setup +10.9 ps on ``clk_core``, +65.9 ps on ``clk_dma`` and hold
+6.1 ps by the flow's own extraction::

   flow: 11_finish cells 26618, clock buffers 760, cell area 4102.6 um2, SLVT 76 (0.3%), utilization 98.0%

Every project check on the finished databases of both levels passed,
flat timing among them, with no slew pin over the limit in any mode::

   slvt: pass ase_top SLVT share 0.3%, limit 28.0%
   scan: PASS 38 chains, 1896 cycles
   fourstate: 1182 DMA beats checked, 762 of them offered in every cycle of the power cycle
   fourstate: errors by check: top registers 0, top outputs 0, DMA 0, slice state 0, traffic 0
   flat: pass func SS setup wns 10.9 ps tns 0.0 ps
   flat: pass func SS hold wns 18.8 ps tns 0.0 ps
   flat: pass func SS slew no pin over the limit
   flat: pass func FF hold wns 3.6 ps tns 0.0 ps
   flat: pass shift FF hold wns 4.1 ps tns 0.0 ps
   flat: all modes and corners passed

Flat timing's hold at FF in ``func`` is +3.6 ps, against +6.2 ps in
signoff-10 and the slice's own +6.2 ps. The 31 hold swaps of the routed
ECO moved the top's side of the boundary paths.

.. table:: Table 5.1. Steps of signoff-11

   ========================== ======== ========== =========
   Step                       Verdict  Start      Time
   ========================== ======== ========== =========
   slice-abstract             pass     21:37:24   611 s
   top-scan-chains            pass     21:47:35   1,117 s
   slice-gds                  pass     21:47:35   3,000 s
   slice-views                pass     22:37:35   160 s
   signoff-slice              pass     22:40:15   2,061 s
   scan-shift-slice           pass     22:40:15   51 s
   top-gds                    pass     22:40:15   8,169 s
   signoff-top                pass     00:56:24   8,252 s
   scan-shift-top             pass     00:56:24   340 s
   fourstate-netlist-reset    pass     00:56:24   349 s
   fourstate-netlist-power    pass     01:02:13   510 s
   flat-timing                pass     00:56:24   2,027 s
   check-slvt, check-outline,
   bump-sources-check         pass     00:56:24   under 50 s each
   RTL four-state, UPF        pass     21:37:24   under 25 s each
   ========================== ======== ========== =========

6 Top sign-off
==============

The top's sign-off ran at 10 jobs beside the netlist benches, flat timing
and, from 01:06, the top's release run at 4 jobs. It passed every check::

   PASS  lvs          7 of 7 items passed, 1446 s
   PASS  electrical   15 of 15 items passed, 4196 s
   PASS  slack        35 of 35 items passed, 4201 s
   PASS  drc          3 of 3 items passed, 4543 s
   PASS  power        4 of 4 items passed, 6147 s
   PASS  clocks       18 of 18 items passed, 6559 s
   PASS  ir           3 of 3 items passed, 7966 s
   PASS  routing      6 of 6 items passed, 8252 s
   SIGNOFF PASS ase_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: whole build 336 min
   signoff: every step passed

Table 6.1 gives its main figures. Each check took longer than in
signoff-10 (power 6,147 s against 2,560 s, the whole sign-off 8,252 s
against 6,247 s), because the release run shared the machine with it.

.. table:: Table 6.1. Figures of the top's sign-off, signoff-11

   ==================================== ==================================================
   Figure                               Value
   ==================================== ==================================================
   Setup, SS (func and sleep)           +10.9 ps, ``op_data[181]`` to ``u_dispatch/grant1_q[6]``
   Hold, FF (every mode)                +6.1 ps, slice 2's response buffer to ``u_merge/skid_data[69]``
   Hold, SS                             +18.8 ps, ``op_data[162]`` to ``u_ingress/skid_beat[100]``
   Slew, SS                             0 pins over, worst 302.1 ps at a DMA register input
   Clock pin slew, TT                   42.1 ps at ``u_power_good_sync/stage1``
   Port register skew, SS               37.4 ps ``clk_core``, 23.9 ps ``clk_dma``
   Static IR drop                       VDD 1.72%, VDDS 1.20%, VSS 1.59%
   Power at the workload, SS            171.6 mW (621.1 nJ over 3,619 ns)
   Cells placed                         26,618 (14,612 logic)
   DRC                                  0 violations in the command's 512 windows
   ==================================== ==================================================

Its ``--record`` wrote the top's figures into the clone's
``runs/signoff.csv``, which is copied here.

7 Release runs
==============

The slice's release run ran on this build at 2 jobs, niced, beside the
top's detailed route, and passed (section 2). The top's release run
started at 01:06:42 on the same build, at 4 jobs, once the top's GDS was
written, and passed after 9,642 s, at 03:47:24. Its record check compares
the run's figures with those that the closing run wrote into
``runs/signoff.csv``::

   signoff run signoff/ase_top.toml -j 4 --release --out build/signoff/ase_top_release
   PASS  mutants      2 of 2 items passed, 1116 s
   PASS  slack        35 of 35 items passed, 5410 s
   PASS  clocks       18 of 18 items passed, 7943 s
   PASS  routing      6 of 6 items passed, 8546 s
   PASS  drc          3 of 3 items passed, 9642 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ase_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs shared the machine with the closing run's top sign-off, whose
checks they slowed (section 6). The least free memory while the two top
runs ran side by side was 5.3 GB of 47 GB, at 02:59. Commit f157c1c, on
which both levels signed off and released, is tagged ``v1.0``. Its
``signoff/pending`` still holds signoff-10's whole-build row, which this
run met, and the later commits replace it with the project's own rows of
the misses that remain.

``make handoff`` then ran on the run's build at 2 threads and wrote the
views of both levels from their finished databases. Every input pin of
the top's Liberty views (819 at each corner) carries the 320 ps limit.
The views are not committed.

8 Result
========

.. table:: Table 8.1. The top, signoff-10 against signoff-11

   ============================== ============== ============
   Figure                         signoff-10     signoff-11
   ============================== ============== ============
   Repeaters at global route      458            470
   Cells at global route          26,615         26,618
   Detailed route, 14 threads     98.6 min       87.1 min
   Slew pins before routed ECO    6              1
   Nets rerouted by routed ECO    20             0
   Routed ECO                     63.9 min       6.1 min
   Slew pins at SS after          2              0
   Worst slew at SS after         375.1 ps       302.1 ps
   Setup, SS, flow extraction     +10.3 ps       +10.9 ps
   Hold, flow extraction          +7.9 ps        +6.1 ps
   Top cells                      26,625         26,618
   SLVT cells                     50             76
   Top GDS after the start        4 h 44 min     3 h 19 min
   Whole build                    388 min        336 min
   ============================== ============== ============

Both levels pass the sign-off command from one ``make signoff`` of a clean
clone with an empty build, and every project check passes on the same
build: scan shift of all 38 chains, the four-state reset and power cycle
on the final netlists, flat timing in every mode at SS and FF with no
slew pin over the limit, SLVT share, outline, bump feed points and UPF.
The whole build took 336 minutes (5 h 36 min), within the
specification's 6 hours, of which the top's GDS took 3 h 19 min and its
sign-off 2 h 18 min. The global route of 29e1f18 left the routed ECO no
net to route, which took 58 minutes off it, and the top's detailed route
took 11.5 minutes less than in signoff-10.

The run left these unchecked or open: the thread dependence of the top's
global route (setup +0.2 ps here at 12 threads, +1.7 ps at 8 threads in
top-22), and flat timing's ``func`` hold at FF, which is +3.6 ps, below
the slice's own +6.2 ps.
