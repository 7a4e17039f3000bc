====================================
slice-12: Slice Routed to GDS
====================================

1 Run
=====

The slice went from its placed database through the clock tree, global
and detailed routing, fill, extraction, GDS and the views for the top, with
the fixes of slice-10 and slice-11, at 6 threads. The scan stitching stage
had not landed, so 7_scan_chains.odb was a copy of 6_detail_place.odb and
the scan inputs were still open. Detailed routing ended clean after its
stubborn-tiles iteration::

   [INFO DRT-0199]   Number of violations = 10718.
   [INFO DRT-0199]   Number of violations = 1679.
   [INFO DRT-0199]   Number of violations = 1125.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   flow: 10_detail_route drc 0

2 Results
=========

Setup is at SS and hold at FF, from placement estimates up to the tree,
global routes at 9_global_route and extracted parasitics at 11_finish. The
figures of each stage are given in the following table.

.. table:: Table 2.1. slice-12 by stage

   =========================== ========== ========== ========== ==========
   Item                        8_cts      9_global   10_detail  11_finish
   =========================== ========== ========== ========== ==========
   Worst setup, clk_core       +11.7 ps   -2.2 ps    --         +13.5 ps
   Register to register        +16.4 ps   -2.2 ps    --         +25.9 ps
   Total negative slack        0          -13.8 ps   --         0
   Worst hold, FF              +9.4 ps    +2.3 ps    --         -2.3 ps
   Hold buffers added          969        248        --         --
   Global route overflow       --         0          --         --
   Router violations           --         --         0          --
   Cells (no taps or fill)     31,212     31,468     31,468     31,468
   Cell area                   4,019.8    4,039.1    4,039.1    4,039.1 um2
   SLVT cells                  146        168        168        168 (0.5%)
   Wall time                   4 min      5 min      57 min     3 min
   =========================== ========== ========== ========== ==========

The utilization that 11_finish prints (94.1%) counts the fillers. Without
them it is 54.5%, as at global routing. The GDS stream took under a minute
and the three views about a minute each.

3 Checks of the GDS stream
==========================

The stream script fails on a cell without layout (other than the SRAMs,
which have none in the kit) and on a layout without any via of the
technology LEF. Both were seen to fail once. With the RVT and SLVT cell
libraries left out, it exited with status 1::

   flow: ERROR AO21x2_ASAP7_75t_R has no layout
   flow: ase_slice gds with 84 cells, 5 errors

With a technology file whose LEF paths counted from another folder than the
DEF's, it also exited with status 1, while KLayout itself only warned::

   Warning: Cannot determine routing layers for via: VIA23_1_3_36_36 (line=1177, cell=, file=11_finish.def)
   flow: ERROR no via of the technology LEF in the layout
   flow: ase_slice gds with 113 cells, 1 errors

4 Open
======

Hold fails at FF after extraction by up to 2.3 ps, at the write-data pins
of bank 1 (five paths in the report, from -0.9 to -2.3 ps). The bank 1 SRAM
buffer is fed over a 48 um wire, which extraction put at 60 ps against
about 45 ps estimated, so the SRAM clock moved later. It was not repaired:
a routed hold repair, or the SRAM buffers taken one tree level higher, is
the next step. The clock report gives the SRAM clock pins as the latest
sinks (325.5 ps at SS against 119.4 ps for the earliest flop).

The sign-off command was not run on this database, and the scan chains,
IR drop, DRC by the kit's deck and LVS were not checked here.
