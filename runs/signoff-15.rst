=====================================================================
signoff-15: Closing Run of da426e1, Router Stop in the Top's ECO
=====================================================================

1 Run
=====

signoff-15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit da426e1 with an empty build, started at 22:10:51. It is the
first closing run of the top's own leaf buffer for far registers (commit
2f2f4d7) and of the scan shift on the finished netlists (2f4eb17). The
slice signed off. The top's routed ECO stopped in the detailed router,
and every step after it failed for want of a finished top::

   slice-views              pass      86 s
   signoff-slice            pass    1062 s
   top-gds                  FAIL    5113 s
   signoff: whole build 152 min

2 Slice
=======

The slice's views were ready 25.4 minutes after the start, and its
sign-off gave SIGNOFF PASS with 27 checks. The 18 figures that the record
wrote for the slice are those of signoff-14, digit for digit (setup
+10.227 ps, hold +6.247 ps, die 22,323 um2, 17.881 mW)::

   SIGNOFF PASS ase_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The top's stages to global route gave the figures of top-24, which ran
the same clock tree on signoff-14's placed top. The rule of 2f2f4d7 fired
for ``u_merge/skid_valid`` alone::

   flow: 9_global_route clk_core setup 2.3 ps
   flow: 9_global_route hold 10.0 ps
   flow: 9_global_route cells 26317, clock buffers 734, cell area 4067.7 um2, SLVT 51 (0.2%), utilization 73.4%

Detailed routing took 2,945 s at 14 threads with 0 markers. The routed
ECO's swaps took setup from -3.9 ps to +11.8 ps, with hold at +6.5 ps,
and left the two slew pins of signoff-14 at the far ends of the scan
input wires of slice 4 (``place16953/A`` and ``place16955/A``, 340.1 ps).
The resizer then put 10 buffers on 16 other nets within its 12% margin,
none on those two wires, and the stage routed 20 nets again. Its detailed
route walked the whole die, as every routed ECO does (eco-route-01), and
stopped in its third pass::

   [INFO DRT-0199]   Number of violations = 1238.
   [INFO DRT-0199]   Number of violations = 787.
   [ERROR DRT-1231] Pin g_slice\[4\].u_response_buffer/g_entry\[2\].value\[46\]$_DFF_P_/SI does not have access point

The register (SDFHx1 at 267.9, 178.2 um) and the hold buffer that drives
its scan input were not changed by the ECO, and no new buffer is within
90 um of it. Pin access at the start of the session had found an access point
for every pin (``#stdCellPinNoAp = 0``).

4 Diagnosis
===========

Two sessions of the router were run on copies of the databases at 7
threads, each for its first pass only. One reloaded the stage's input
after the ECO's changes, the other the clean ``10_detail_route.odb``
without any change:

.. table:: Table 4.1. First pass of a router session on the routed top

   ============================= ============ ================================
   Database                      Violations   Kinds
   ============================= ============ ================================
   After the ECO's changes       1,238        the flow's figure, at 7 threads
   10_detail_route.odb, no ECO   938          M1 627 and M2 310 metal spacing
   ============================= ============ ================================

The first figure matches the flow's at 14 threads, so the stop does not
depend on the thread count. The second shows that a router session on the
saved routes of a clean detailed route finds about 940 spacing markers
before it has changed anything. Every routed ECO therefore repairs these
markers over the whole die, and in this run that repair reached a pin
whose access the router then could not find. The cause inside the router
was not found. The resizer's buffers, which caused the whole-die route,
mended none of the slew pins here or in signoff-14.

5 Routed ECO without the resizer (top-25)
========================================

Commit cb4c2ec leaves a slew pin over 100 um from the one buffer that
drives it to the top's repeater session, which adds a repeater on exactly
such wires, and runs the resizer only for other violators. Both ECO
sessions of that commit were run by hand on copies of this build's top
with the stage's own command lines at 14 threads (run top-25). The routed
ECO then changed no net, kept every route and took 3 minutes::

   flow: 10_eco place16953/A left to the repeater session
   flow: 10_eco cells moved or changed 0, nets rerouted 0
   flow: 10_eco no net changed, every route kept
   flow: 10_eco clk_core setup 11.8 ps
   flow: 10_eco hold 6.5 ps

The repeater session put its two BUFx6f in the strip west of slice 4, at
the places of signoff-14, and routed 4 nets again. Its detailed route
stopped in the third pass at the same pin::

   [INFO DRT-0199]   Number of violations = 787.
   [INFO DRT-0199]   Number of violations = 782.
   [ERROR DRT-1231] Pin g_slice\[4\].u_response_buffer/g_entry\[2\].value\[46\]$_DFF_P_/SI does not have access point

Two sessions that changed different nets stopped at the same pin in the
same pass, so the stop comes from the routed database and not from the
changes of a session.

6 Repeaters at global route (top-26)
====================================

The two scan input wires of slice 4 reach the routed ECO because the
global route stage gives no repeater to a wire whose ends both lie more
than 100 um from every channel between slice columns. Commit f12da01
gives such a wire its repeater half way between its ends, and the
legalizer moves one that lands on a slice to the nearest free site. The
top's global route, detailed route and both ECO sessions of that commit
were run by hand on a copy of this build's clock tree, with the stages'
own command lines and thread counts (run top-26). The rule put 7
repeaters, the 4 of slice 4's scan inputs at x = 8.262 um in the strip
west of the slice, 2 on scan wires along the south edge and 1 on a scan
output wire at the south row's north edge::

   flow: 9_global_route repeater half way on net17801, 198.0 um
   flow: 9_global_route 460 stream and scan wire repeaters in the slice channels

Table 6.1 gives the top's figures by stage against signoff-15's own.

.. table:: Table 6.1. Top by stage, signoff-15 against top-26 (flow estimate, SS)

   ================================ ================ ================
   Figure                           signoff-15       top-26
   ================================ ================ ================
   Setup, 9_global_route            +2.3 ps          +0.9 ps
   Hold, 9_global_route             +10.0 ps         +10.0 ps
   clk_dma setup, 9_global_route    +41.9 ps         +13.4 ps
   Cells, 9_global_route            26,317           26,339
   Detailed route, 14 threads       2,945 s, 0       2,513 s, 0
   Slew pins after routing          2, 346.6 ps      0, 312.5 ps
   Setup, 10_eco before its swaps   -3.9 ps          0.0 ps
   Setup, 10_eco after its swaps    +11.8 ps         +10.1 ps
   Hold, 10_eco after its swaps     +6.5 ps          +7.5 ps
   Nets routed again in the ECO     20, then stop    0
   ================================ ================ ================

With no violator left after the swaps, neither ECO session routed again
and the top reached the finish without a second router session::

   flow: 10_eco no net changed, every route kept
   flow: 10_eco_repeaters before 0 slew pins:
   flow: 10_eco_repeaters 0 repeaters

7 Sign-off of top-26
====================

The top of top-26 was finished, written to GDS and signed off on this
build after the clone was brought to f12da01. The slice's stages were held
at their signoff-15 results with ``make -o`` on the two slice hash files
that the new scripts change (``9_global_route.hash`` and ``10_eco.hash``),
because the slice runs neither changed branch. Its finish ran at the
make's default of 4 threads. This is not a closing run: the slice is that
of da426e1, and the top's routing stages ran by hand.

The top's sign-off and flat timing both failed hold at FF, in every mode,
on 17 DMA inputs::

   FAIL  slack        32 of 35 items passed, 1450 s
           fail hold/func/FF: -0.001702 ns (at least 0), dma_i_data[42] to u_dma_stage1/out_data[42]$_DFF_P_/D; 17 of 10581 endpoints miss, by 0.01035 ns in all
   flat: FAIL func FF hold wns -1.7 ps tns -10.4 ps

The input delays of the DMA bus are set from the mean clock arrival of its
port registers. The routed ECO trims the clk_dma groups to 20 ps of that
mean, and it left stage 1, which captures the inputs, 16.5 ps after it
(-6.1 ps in signoff-15). The hold buffers on these inputs were sized for
the earlier clock, and the ECO's own estimate read +7.5 ps at FF, above
its 6 ps hold margin, so it repaired nothing. Why the estimate and the
extracted sign-off differ by 9 ps on these paths was not examined.

The run ended with 27 checks passed, setup +10.2 ps at SS and 171.8 mW::

   SIGNOFF FAIL ase_top (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The clocks item failed only because the pending row of signoff-14's clock
pin slew no longer matched a failure. The own leaf buffer of 2f2f4d7
therefore brings ``u_merge/skid_valid`` under the 60 ps at TT, and the row
was removed::

   FAIL  clocks       18 of 19 items passed, 2279 s
           fail pending/slew/func/TT: nothing fails under the pending row ase_top:clocks:slew/func/TT: remove the row

Scan shift (38 chains), the four-state netlist benches, the SLVT and
outline checks, the floorplan check of the finished top (488 slice output
nets with no other load) and the bump sources check passed on this top.

8 Not run
=========

The release run and the hand-off views were not run, since neither top
signed off. The finished top of top-26 is drawn in
``runs/ase_top_routed_top26.png`` by the flow's ``layout_image.py`` from
its ``11_finish.def``. The other pictures in ``runs/`` remain those of
signoff-14. No closing run of f12da01 from an empty build has run.
