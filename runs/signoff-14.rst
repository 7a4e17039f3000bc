=====================================================================
signoff-14: Closing Run of the Mended Design, Top Wire Repeaters
=====================================================================

1 Run
=====

signoff-14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 90cab5b with an empty build, started at 16:14:39. Its top failed
on two slew pins and on the bump source file, and the run was stopped by
its process id at 18:34, in the top's sign-off. Commit 778d5b3 adds a
repeater session to the top's routed ECO and the bump sources of the
current outline. The clone was brought to 778d5b3 and ``make signoff
SIGNOFF_FLAGS=--record`` ran again on the same build from 18:36:24. Every
stage whose inputs had the same content was kept: the whole slice, and the
top up to the repair sessions of its routed ECO, whose database was kept
under its new name ``10_eco_repair.odb``. The top was rebuilt from the
repeater session on, and every step of ``make signoff`` ran again.

The result therefore rests on one build that started empty, but on two
commits. A ``make signoff`` of 778d5b3 from an empty build has not been
run.

2 First part, commit 90cab5b
============================

The slice gave the figures of signoff-13 exactly, with its views after
27.2 minutes (43 in signoff-13) and SIGNOFF PASS. The top's stages gave
signoff-13's figures to the routed ECO, whose detailed route took 2,981 s
at 14 threads. Table 2.1 gives them.

.. table:: Table 2.1. Top of signoff-14 by stage (flow estimate, SS)

   ==================== ============ ========= ======= ==============================
   Stage                Setup        Hold      Other   Note
                                               loads
   ==================== ============ ========= ======= ==============================
   6_detail_place       +7.3 ps      +6.3 ps   0       3 threads
   7_scan_chains        -6.0 ps      +6.3 ps   0       no setup repair in this stage
   8_cts                -0.3 ps      +8.9 ps   0
   9_global_route       +9.2 ps      +10.0 ps  0       overflow 0, 453 repeaters
   10_eco, before       -15.0 ps     +4.8 ps   --      2 slew pins, 346.3 ps worst
   10_eco, swaps        +10.3 ps     +6.8 ps   0       2 slew pins, 339.8 ps worst
   10_eco, routed       +5.5 ps      +5.4 ps   0       2 slew pins, 339.8 ps worst
   ==================== ============ ========= ======= ==============================

The routed ECO added 7 buffers on 15 nets, rerouted 14 nets with 0
markers after five passes (1,203, 758, 756, 11 and 0), and took
2,127 s. Its buffers did not touch the two pins, which read the same
339.8 ps after extraction::

   flow: 10_eco after slow slew violators 2, capacitance violators 0, worst slew 339.8 ps (place16953/A, limit 320.0)
   flow: 10_eco WARNING 4 slew or capacitance violators left after extraction

The steps on the finished top gave::

   bump-sources-check       FAIL       6 s
   check-outline            pass      13 s
   check-slvt               pass      15 s
   top-finish-check         pass     102 s
   scan-shift-top           pass     122 s
   fourstate-netlist-reset  pass     125 s
   fourstate-netlist-power  pass     180 s

Flat timing failed on the same two pins in every mode, before it was
stopped with the run::

   flat: pass func SS setup wns 6.2 ps tns 0.0 ps
   flat: pass func FF hold wns 5.4 ps tns 0.0 ps
   flat: FAIL func SS slew 2 pins over the limit, worst place16953/A at 339.77 ps

3 Causes and fixes
==================

Slew
----

Both pins are the far ends of the scan input wires of slice 4, the south
west slice, from ``scan_in[16]`` and ``scan_in[17]`` on the south edge.
The last buffer of each wire, a BUFx16f at y = 8.6 um below the slice,
drives 148 um of M3 up the 8 um strip between the slice and the die edge
to a BUFx2 beside the slice's scan inputs on its north edge. The global
route's repeater rule gives such a wire no repeater, because no channel
between slice columns lies within 100 um of its ends, and the resizer's
estimate of the wire saw no violation. No swap of the driver helps, since
the wire's resistance sets the slew.

The new repeater session of the routed ECO reads the ECO's extraction and
puts a BUFx6f half way along each buffered wire to one load that is over
100 um long and still over the limit. The legalizer, with every other cell
locked, placed both at x = 8.262 um, y = 77.2 and 77.5 um, in that strip::

   flow: 10_eco_repeaters repeater on net21573, 147.8 um from wire21574 to place16953/A
   flow: 10_eco_repeaters eco_repeater21803 at 8.262 77.490
   flow: 10_eco_repeaters after 0 slew pins:

Bump sources
------------

``signoff/ase_top.bumps.toml`` was last written for the 355.050 um tall
top. Its feed points are the same for the 354.510 um top of the rounded
slice outline, and only its header line changed.

4 Second part, commit 778d5b3
=============================

The repeater session rerouted 4 nets with 0 markers after five passes
(483, 472, 472, 9 and 0) in 2,183 s at 14 threads, and left no slew pin.
Setup on the flow's extraction was +5.5 ps and hold +5.8 ps, with 26,369
cells. The top's GDS followed 44 minutes after the second start, and the
second part took 94 minutes in all. Every step passed but the top's
sign-off::

   signoff-slice            pass    1121 s
   top-gds                  pass    2636 s
   bump-sources-check       pass       6 s
   signoff-top              FAIL    3029 s
   flat-timing              pass     698 s
   signoff: failed: signoff-top

The slice gave SIGNOFF PASS again (27 checks). The top failed one item of
27 checks, the clock pin slew at TT::

   FAIL  clocks       17 of 18 items passed, 2053 s
           fail slew/func/TT: 64.885 ps (at most 60), u_merge/skid_valid$_SDFF_PP0_/CLK; 1 of 4775 pins over
   SIGNOFF FAIL ase_top (not signed off): 27 passed; failed: clocks

Table 4.1 gives the top's sign-off figures against signoff-11's, the last
top that signed off.

.. table:: Table 4.1. Top sign-off, signoff-11 against signoff-14

   ============================== ================== ==================
   Figure                         signoff-11         signoff-14
   ============================== ================== ==================
   Verdict                        PASS, 29 checks    FAIL, 27 passed
   Setup, SS                      +10.9 ps           +6.5 ps
   Hold, FF                       +6.1 ps            +5.8 ps
   Worst slew, SS                 302.1 ps           292.5 ps
   Clock pin slew, TT             42.1 ps            64.9 ps (limit 60)
   Port register skew, SS         37.4 ps            49.8 ps (limit 62.5)
   IR drop VDD, VDDS, VSS         1.72, 1.20, 1.59%  1.59, 1.20, 1.67%
   Power                          171.6 mW           171.8 mW
   Cells                          26,618             26,369
   DRC, LVS                       pass, pass         pass, pass
   ============================== ================== ==================

Flat timing passed in every mode at SS and FF, with no slew pin over the
limit::

   flat: pass func SS setup wns 6.5 ps tns 0.0 ps
   flat: pass func FF hold wns 5.8 ps tns 0.0 ps
   flat: all modes and corners passed

5 Clock pin slew
================

The failing pin is the clock of ``u_merge/skid_valid``, which captures
``rsp_ready`` and is therefore a port register. Its leaf buffer
``clkbuf_leaf_26_clkbuf_port_inputs_net17888`` (BUFx12, at 352.8, 204.7
um) drives 13 registers, and this one sits 48 um to the east and 20 um to
the south of it, at the end of the leaf's wire. The same register is the
latest of the 671 ``clk_core`` port registers, 49.8 ps after their mean at
SS. The flow checks slew against the Liberty limit of 320 ps only, and
has no check of the specification's 60 ps on clock pins at TT, so the
miss was first seen at sign-off. The first part's top has the same
clock tree, since the repeater session changed no clock net.

A swap of the leaf buffer to SLVT, tried on the repeater session's
database outside the flow, gave 60.88 ps at that pin on the flow's
extraction, 18.8 ps at the buffer's output, so the wire sets the slew and
a swap does not mend it. The register needs a leaf of its own near it, or
a place nearer its leaf, which also brings its clock closer to the mean.

Commit 2f2f4d7, after this run, gives a register that no leaf of its tree
reaches within 40 um a leaf buffer of the same master beside it, driven by
the net that drives its old leaf buffer. Its clock tree and global route
stages were run on this build's stitched top at 12 threads, outside the
build, and then ``make top-gds`` of commit c82a566 on a copy of this
build (run top-24), which was stopped in its routed ECO at the end of the
working session. The rule fired for ``u_merge/skid_valid`` alone (54.8 um
at the tree stage), and Table 5.1 gives the result against this run's
stages.

.. table:: Table 5.1. Own leaf buffer, judged at global route

   ================================== ============= =============
   Figure                             signoff-14    2f2f4d7
   ================================== ============= =============
   Setup, 8_cts                       -0.3 ps       -0.2 ps
   Setup, 9_global_route              +9.2 ps       +2.3 ps
   Hold, 9_global_route               +10.0 ps      +10.0 ps
   skid_valid clock slew, TT          64.9 ps (1)   9.6 ps (2)
   Cells at global route              26,360        26,317
   Detailed route, 14 threads         2,981 s, 0    2,879 s, 0
   Setup, 10_eco before its swaps     -15.0 ps      -3.9 ps
   Setup, 10_eco after its swaps      +10.3 ps      +11.8 ps
   Hold, 10_eco after its swaps       +6.8 ps       +6.5 ps
   Slew pins after the swaps          2, 339.8 ps   2, 340.1 ps
   ================================== ============= =============

(1) sign-off on the finished top. (2) global route estimate.

The worst setup paths at global route end at ``u_dispatch/grant1_q``, far
from the register. Whether the 6.9 ps lost there comes from the new buffer
or only from a different repair outcome of that stage was not examined.
The same two scan input pins of slice 4 remain for the repeater
session. The change has been routed but not finished or signed off.

6 Not run
=========

The release run and the hand-off views were not run, since the top did
not sign off. The ``scan-shift-top`` step of the second part still
shifted the stitched netlists. The shift of the finished netlists of both
levels (commit 2f4eb17) ran afterwards on this build by hand and passed
(``scan: PASS 38 chains, 1898 cycles``).
