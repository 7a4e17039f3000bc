=====================================================================
signoff-16: Closing Run of a95f84b, Both Levels Signed Off
=====================================================================

1 Run
=====

signoff-16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit a95f84b with an empty build, started at 05:37:28 and ended at
07:58:44. It is the first closing run of the repeaters at global route for
wires far from every channel (f12da01), of the routed ECO that leaves long
wires to the repeater session (cb4c2ec), and of the port delays widened to
sign-off's reference register (ceca0bd). Both levels gave SIGNOFF PASS,
and every step of the project's own checks passed::

   slice-gds                pass    1141 s
   slice-views              pass      84 s
   signoff-slice            pass    1006 s
   top-gds                  pass    3728 s
   flat-timing              pass     719 s
   signoff: whole build 141 min
   signoff: every step passed

A first start of the same run at ceca0bd was stopped after 24 minutes,
in the slice's routing, because the pending rows of the top's FF hold
would have failed the top's sign-off once nothing failed under them.
Commit a95f84b removes those rows and changes nothing else.

2 Diagnosis of the DMA input hold (top-27)
==========================================

On top-26's finished top, sign-off read hold at FF of -1.7 ps at
``dma_i_data[42]`` and 16 other DMA inputs, where the routed ECO had read
+7.5 ps for the worst hold path of the die. The same finished database was
timed in OpenROAD twice with the same constraints and SPEF, once with FF
alone and once with SS and FF, as the flow loads them::

   FF alone:    chosen clk_dma, u_dma_stage3/out_data[358]$_DFF_P_/CLK   slack -1.7
   SS and FF:   chosen clk_dma, u_dma_stage3/out_valid$_SDFF_PP0_/CLK    slack 10.0

The constraints refer the DMA port delays to the register that
``at_mean_arrival`` finds nearest the clock's mean arrival. With one corner
loaded, as sign-off times them, it takes the register nearest that
corner's mean. With two corners loaded it takes one register for both,
and on ``clk_dma`` that register stood 8.7 ps (SS) and 10.3 ps (FF) after
the mean. Its early arrival was up to 11.9 ps after that of sign-off's
register, so every DMA input hold path read about that much better in
the flow than at sign-off. On ``clk_core`` the offsets are under 0.1 ps,
and on signoff-15's finished slice also under 0.1 ps.

Commit ceca0bd adds ``flow/top/port_budgets.tcl``, which widens each port
delay of the top by its reference's worst offset at either loaded corner:
input minimum and output maximum delays by the early offset, input
maximum and output minimum delays by the late offset. The routed ECO calls
it after its clk_dma trim, and the repeater session and the finish's
reports after reading the constraints. The finish writes its SDC before
the widening. On top-26's finished top the flow then read -2.0 ps at
``dma_i_data[42]`` against sign-off's -1.7 ps.

The routed ECO was then run by hand on a copy of top-26's routed top
(top-27). After the trim it read hold at -10.5 ps, and 628 LVT-to-RVT
swaps took it to +4.5 ps with setup unchanged at +10.1 ps::

   flow: port budgets widened on 3250 delays, early offset up to 11.9 ps, late up to 0.0 ps
   flow: 10_eco widened budgets setup 0.0 ps, hold -10.5 ps
   flow: 10_eco hold swaps 628 (L>R 628)
   flow: 10_eco after swaps setup 10.1 ps, hold 4.5 ps

``u_dma_stage1/out_valid`` stayed at +4.5 ps, with its input buffer, its
delay cell and its AND gate already RVT. The resizer's hold margin of 6 ps
then put one hold cell on it, and the stage routed 2 nets again. That
detailed route walked the whole die from the markers that the router
finds on reloading the top (top-route-reload in ``signoff/pending``) and
stood at 696 markers at 90% of its first pass when it was stopped. The
resizer now takes only hold paths that the swaps leave under 2 ps. With
that the stage changed no net, the repeater session found no slew pin,
and the finished top read hold +4.5 ps in the flow and +4.7 ps when timed
at FF alone. The sign-off command's timing checks on that top passed every
item but the three pending rows of the FF hold, which no longer matched a
failure.

3 Slice
=======

The slice's views were ready 25.0 minutes after the start. Its sign-off
gave SIGNOFF PASS with 27 checks and wrote the figures of signoff-14 and
signoff-15 (setup +10.227 ps, hold +6.247 ps, 22,323 um2, 17.881 mW),
since none of the three commits changes what the slice's stages do::

   SIGNOFF PASS ase_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

4 Top
=====

The top's stages to detailed routing repeated top-26, which had run the
same scripts on signoff-15's clock tree: global route +0.9 ps, hold
+10.0 ps, 26,339 cells, detailed route 2,561 s at 14 threads with 0
markers. The routed ECO repeated top-27 (120 s with its extraction), and
the repeater session found no slew pin::

   flow: 10_eco after swaps setup 10.1 ps, hold 4.5 ps
   flow: 10_eco no net changed, every route kept
   flow: 10_eco_repeaters after 0 slew pins:
   flow: 11_finish hold 4.5 ps

The top's sign-off passed 28 checks::

   PASS  slack        35 of 35 items passed, 1809 s
   PASS  clocks       19 of 19 items passed, 2841 s
   PASS  ir           3 of 3 items passed, 2663 s
   SIGNOFF PASS ase_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Table 4.1 compares the top with signoff-14, the last closing run whose top
was signed off to the end.

.. table:: Table 4.1. Top figures of signoff-14 and signoff-16

   ================================== ======================== ========================
   Figure                             signoff-14               signoff-16
   ================================== ======================== ========================
   Verdict                            FAIL, 27 passed          PASS, 28 passed
   Setup, SS                          +6.5 ps                  +10.2 ps
   Hold, FF                           +5.8 ps                  +4.7 ps
   Clock pin slew, TT                 64.9 ps                  48.1 ps
   Port register skew, SS             49.8 ps / 21.0 ps        30.6 ps / 21.2 ps
   Worst slew, SS                     292.5 ps                 312.5 ps
   IR drop, VDD / VDDS / VSS          1.59 / 1.20 / 1.67%      1.59 / 1.20 / 1.67%
   Power                              171.8 mW                 171.7 mW
   Cells                              26,369                   26,339
   ================================== ======================== ========================

Flat timing passed in every mode, with hold at FF of +4.7 ps at
``dma_i_valid`` and +6.2 ps on the worst ``clk_core`` path, which lies
inside the slices. The 20 worst ``clk_core`` hold paths at FF read +6.2
to +6.4 ps, so no path across the slice boundary is under the slice's own
margin. Scan shift through the 38 chains, the four-state netlist reset
and power cycle (1,182 DMA beats), the SLVT, outline and bump checks and
the floorplan check of the finished top (488 slice output nets, each read
by its clamp gate alone) passed.

5 Release and hand-off
======================

The release runs (``signoff run --release``) on this build passed at both
levels, and ``make handoff`` wrote the views of both levels from its
finished databases::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ase_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Commit a95f84b is tagged ``v1.1``.

6 Not checked
=============

DRC ran in the sign-off command's 512 of the top's 2,556 windows. The
ECO leaves hold paths between 2 and 6 ps after its swaps unrepaired, and
the worst of them, ``u_dma_stage1/out_valid``, is the top's hold figure.
The stages before the routed ECO still time the DMA inputs against the
register taken for both corners, so the clock tree and global route
stages repair their hold about 12 ps short, and the ECO's 628 swaps make
up the difference.
