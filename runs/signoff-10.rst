===========================================
signoff-10: Closing Run on Commit 243348a
===========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
243348a with an empty build, started at 14:53:17 UTC. Its scripts add to
those of signoff-09 the fresh route before global route's slew pass
(60eb88e), the scan wire repeaters (47275d6) and 14 threads for the top's
detailed route and routed ECO (ce241a4). The global route of commit
47275d6 had been run on signoff-09's clock tree database before the
clone (top-21), and the pending rows of the top's slew, clock pin slew and
flat timing were removed on its figures. Beside the run, and niced, ran
the slice's release run (section 2), a global route trial of the
top and a fresh routed estimate of it (top-22).

2 Slice
=======

The slice signed off a seventh time, with every figure of signoff-07 to
signoff-09 (setup +35.5 ps, hold +6.2 ps)::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its views were ready at 16:14:21, 81.1 minutes after the start (68.3 in
signoff-09). The slice's detailed route took 1,868 s and its routed ECO
1,300 s at 12 threads, beside the top's placement at 3 threads.

The slice's release run then ran on the same build, at 2 jobs and niced,
beside the top's detailed route, and passed::

   signoff run signoff/ase_slice.toml -j 2 --release --out build/signoff/ase_slice_release
   PASS  mutants      2 of 2 items passed, 3479 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ase_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top to global route
=====================

The top's clock tree stage gave the figures of signoff-09 exactly
(setup +8.5 ps, hold +8.7 ps, 25,720 cells), since none of its inputs had
changed. Global route at 12 threads placed 458 repeaters and ended at
setup +0.6 ps, hold +10.0 ps, overflow 0 and 26,615 cells, in 880 s.
Detailed route ended with no violation after 98.6 minutes at 14 threads
(88.9 minutes at 12 threads in signoff-09's continuation, which had the
machine to itself).

4 Routed ECO
============

The routed ECO found 6 slew pins at SS, all on the scan wires into slices
5 and 6::

   flow: 10_eco before slow slew violators 6, capacitance violators 0, worst slew 404.4 ps (g_slice[5].u_slice/scan_in[2], limit 320.0)
   flow: 10_eco before setup -13.5 ps, hold 7.7 ps
   flow: 10_eco after swaps slow slew violators 4, capacitance violators 0, worst slew 394.4 ps (g_slice[5].u_slice/scan_in[2], limit 320.0)
   flow: 10_eco after swaps setup 10.9 ps, hold 7.7 ps
   flow: 10_eco cells added 10, resized 0
   flow: 10_eco cells moved or changed 10, nets rerouted 20

None of the 8 scan input wires of slices 5 and 6 had a repeater. Each
runs from its pin buffer on the south edge (y = 1.1 to 1.6 um) on M3 up
the channel beside slice 5 or 6 and on M4 along the slice's port edge to
the pin (y = 145.5 um). Global route's repeater step measured a wire to
each load's instance origin, and the origin of a slice is its south-west
corner (y = 10.0 um), so these 144 um wires read 13 um and were left out.
The dry run of 47275d6 and the fresh routed estimate of top-21 did not
show this: top-21 checked only that no pin read over 320 ps on the
estimate, and these wires read under 226 ps there and about 1.7 times
that once extracted.

Commit 29e1f18 measures a load on a block at its pin. On a copy of this
run's clock tree database global route then placed 470 repeaters, one on
each scan input wire of slices 5, 6 and 7, and ended at setup +1.7 ps,
hold +10.0 ps and overflow 0 (top-22). It has not been routed.

5 Finish and the project's checks
=================================

Finish took 1,051 s and the GDS 53 s at 12 threads. The top's GDS was
written at 19:37:02, 4 h 43.8 min after the start (4 h 54 min in
signoff-08). The finished top holds 26,625 cells, 50 of them SLVT (0.2%),
with setup +10.3 ps on ``clk_core``, +72.7 ps on ``clk_dma`` and hold
+7.9 ps by the flow's own extraction::

   flow: 10_eco after slow slew violators 2, capacitance violators 0, worst slew 375.1 ps (g_slice[5].u_slice/scan_in[0], limit 320.0)
   flow: 10_eco after fast slew violators 1, capacitance violators 0, worst slew 343.4 ps (g_slice[5].u_slice/scan_in[0], limit 320.0)
   flow: 11_finish cells 26625, clock buffers 760, cell area 4104.7 um2, SLVT 50 (0.2%), utilization 98.0%

The two pins left are ``g_slice[5].u_slice/scan_in[0]`` (375.1 ps) and
``scan_in[2]`` (321.3 ps). The routed ECO's buffers took the other four
under the limit. The project's checks on the finished databases of both
levels passed, except flat timing, which failed on slew alone::

   slvt: pass ase_top SLVT share 0.2%, limit 28.0%
   outline: info  widest channel 9.99 um, limit 12.00 um
   scan: PASS 38 chains, 1896 cycles
   fourstate: 1182 DMA beats checked, 762 of them offered in every cycle of the power cycle
   fourstate: errors by check: top registers 0, top outputs 0, DMA 0, slice state 0, traffic 0
   flat: pass func SS setup wns 10.5 ps tns 0.0 ps
   flat: pass func SS hold wns 12.4 ps tns 0.0 ps
   flat: FAIL func SS slew 2 pins over the limit, worst g_slice[5].u_slice/hold5333/A at 375.22 ps
   flat: pass func FF hold wns 6.2 ps tns 0.0 ps

Flat timing passes setup and hold in every mode at SS and FF, and reads
the same two slew pins at SS (one at FF) in every mode. The four-state
reset run and the bump feed point check passed too.

.. table:: Table 5.1. Steps of signoff-10

   ========================== ======== ========== =========
   Step                       Verdict  Start      Time
   ========================== ======== ========== =========
   slice-abstract             pass     14:53:17   762 s
   top-scan-chains            pass     15:05:59   1,498 s
   slice-gds                  pass     15:05:59   3,916 s
   slice-views                pass     16:11:15   186 s
   signoff-slice              pass     16:14:21   2,260 s
   scan-shift-slice           pass     16:14:21   67 s
   top-gds                    pass     16:14:21   12,161 s
   signoff-top                FAIL     19:37:02   6,247 s
   scan-shift-top             pass     19:37:02   304 s
   fourstate-netlist-reset    pass     19:37:02   290 s
   fourstate-netlist-power    pass     19:41:52   417 s
   flat-timing                FAIL     19:37:02   1,761 s
   check-slvt, check-outline,
   bump-sources-check         pass     19:37:02   under 35 s each
   RTL four-state, UPF        pass     14:53:17   under 45 s each
   ========================== ======== ========== =========

6 Top sign-off
==============

The top's sign-off ran at 10 jobs beside the netlist benches and flat
timing, and ended 6 h 28 min after the start, failing electrical alone::

   FAIL  electrical   8 of 15 items passed, 4360 s
           fail slew/func/SS: 2 pins over; worst g_slice[5].u_slice/scan_in[0] 0.3751 ns (at most 0.32), g_slice[5].u_slice/scan_in[2] 0.3213 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst g_slice[5].u_slice/scan_in[0] 0.3544 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst g_slice[5].u_slice/scan_in[0] 0.3434 ns (at most 0.32)
   PASS  slack        35 of 35 items passed, 4360 s
   PASS  clocks       18 of 18 items passed, 5911 s
   PASS  routing      6 of 6 items passed, 6247 s
   SIGNOFF FAIL ase_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: whole build 388 min

The command's extraction gives the same two pins as the flow's. Every
other check passed, among them the clock pin slew at TT and the port
register skew (clocks, which failed in signoff-08 on a clock pin at
71.3 ps), the slice LEF comparison (macros, which failed in signoff-08),
static IR drop (VDD 1.72%, VDDS 1.20%, VSS 1.59%), power (171.6 mW), DRC
in the command's 512 of 2,556 windows and LVS. Its figures: setup
+10.5 ps at SS, hold +7.9 ps at FF, clock slew 43.3 ps, port skew
40.4 ps, 26,625 cells. Its ``--record`` wrote the top's figures into the
clone's ``runs/signoff.csv``, which is copied here.

The sign-off reports (``report.json`` of each level, and the top's IR
logs) give the power figures that the documents cite. Table 6.1 lists
them, at SS over the workload run.

.. table:: Table 6.1. Power figures of the sign-off reports, signoff-10

   ================================== ============ ============
   Figure                             ase_top      ase_slice
   ================================== ============ ============
   Total power                        171.6 mW     17.84 mW
   Macros (slices at the top,         142.7 mW     10.2 mW
   SRAMs in the slice)
   Combinational cells                20.0 mW      1.4 mW
   Registers                          5.7 mW       3.2 mW
   Clock network                      3.2 mW       3.0 mW
   Leakage                            0.39 mW      0.37 mW
   Workload length                    3,619 ns     
   Workload energy                    621.0 nJ     
   IR analysis total, VDD             28.9 mW      
   IR analysis total, VDDS, VSS       143 mW,      
                                      172 mW
   Static IR drop                     1.72%        0.32%
   ================================== ============ ============

The top's worst VDD and VSS points are at its east edge, near
(708.4, 192.5 um). The TT and FF views of ``make handoff`` are at 0.70 V
and 25 C, and 0.77 V and 0 C.

7 Hand-off views
================

``make handoff`` ran on the run's build after the top's GDS, at 2
threads beside the top's sign-off, and wrote both levels' views in
17 minutes. Every input pin of the top's Liberty views (819 at each
corner) and of the slice's carries the 320 ps limit. The views are not
committed.

8 Result
========

.. table:: Table 8.1. The top, signoff-09's continuation against signoff-10

   ============================== ============== ============
   Figure                         signoff-09     signoff-10
                                  continuation
   ============================== ============== ============
   Repeaters at global route      408            458
   Cells at global route          26,566         26,615
   Detailed route                 88.9 min, 12   98.6 min, 14
                                  threads        threads
   Slew pins before routed ECO    6              6
   Nets rerouted by routed ECO    18             20
   Routed ECO                     90.4 min       63.9 min
   Slew pins at SS after          5              2
   Worst slew at SS after         375.1 ps       375.1 ps
   Setup, SS, flow extraction     +10.7 ps       +10.3 ps
   Hold, flow extraction          +8.1 ps        +7.9 ps
   Top cells                      26,575         26,625
   SLVT cells                     74             50
   ============================== ============== ============

The top misses sign-off on the two slew pins alone, and the whole build
took 6 h 28 min, 28 minutes over the specification's 6 hours. The routed
ECO's incremental route over the whole die for 20 nets took most of its
63.9 minutes. If global route leaves the routed ECO no net to route, as
commit 29e1f18 is meant to for these pins, the same build would take
about 55 minutes less. The stage has not been routed with that commit.
The top's release run was not made, because the top does not sign off.
