==================================
ir-01: Top Power Grid from IR Maps
==================================

1 Run
=====

The voltage and current maps that ``signoff`` wrote in signoff-03 were read
to find where the top's static drop sits. The grid of
flow/top/3_pdn.tcl was then redrawn and analysed on a copy of the routed
top of signoff-03 (top-11), with OpenROAD's own static solver, the same
layer resistances, bump feed points and cell powers as that run. This is
the project's working analysis and not a sign-off figure. On the
unchanged database it gives the sign-off figures exactly, which is the
check of the set-up::

   Percentage drop  : 2.47 %     (VDD, old grid)
   Percentage drop  : 3.30 %     (VDDS, old grid)
   Percentage drop  : 3.53 %     (VSS, old grid)

2 Cause
=======

Each net had one 1.6 um strap per 50 um on M8 and on M9, so the bump
current crossed 12.5 ohm/sq of mesh before reaching M7. VDDS then ran along
the slices' thin M6 pin stripes to the middle of each slice, where the
solver draws the slice's current. VDD and VSS peaked at the DMA port buffers
at the east and west die edges, 25 um outside the first bump column.

3 Fix
=====

Each net now has a 2 um strap every 10 um on M8 and M9 (2.0 ohm/sq), with
the VDDS strap of every fifth group on a bump column or row, so every bump
still lands on its own net. Over each slice the grid has its own VDDS and
VSS M7 pair every 10.8 um, with one pair on the slice's centre line, which
leaves more M7 tracks for signals than the three-net pattern did. The grid
stage gives no PDN-0110 warning (100 before), check_power_grid passes on
every net, and the bump feed points were written again from the new grid
by ``make bump-sources``. The drop of each part is derived in the
specification, section 5.4.

4 Results
=========

Table 4.1 gives the worst static drop of each net on the routed top of
signoff-03, with the old grid and with the new one.

.. table:: Table 4.1. Worst static drop, working analysis

   ====== ========= ========= ============================================
   Net    Old grid  New grid  Worst point with the new grid
   ====== ========= ========= ============================================
   VDD    2.47%     1.37%     DMA stage 2, the middle of the spine
   VDDS   3.30%     1.20%     g_slice[2].u_slice
   VSS    3.53%     1.54%     input409, a DMA input buffer at the west edge
   ====== ========= ========= ============================================

5 Not run
=========

The new grid has not been placed, routed or analysed by the sign-off
command, and DRC has not run on it. Its M8 and M9 straps sit at the 2 um
maximum width, and its M7 pairs, like the core's M7 straps, are off the
32 nm grid that the kit's KLayout deck checks on M7. VSS keeps only 0.06%
to the 1.6% that the analysis aimed at.
