==========================================
slice-13: Slice with Scan Chains to GDS
==========================================

1 Run
=====

The slice was rebuilt by ``make slice-views`` from its placed database,
this time through the scan stitching stage, so that the four chains of 916
flops are connected before the clock tree. The clock tree and global route
ran at 4 threads, detailed routing and the later stages at 8. It is the
first slice database that ``make`` builds from the committed scripts alone,
and the one that the top and the sign-off run read.

2 Results
=========

The figures of each stage are given in the following table. Setup is at SS
and hold at FF, from placement estimates up to the clock tree, from global
routes at 9_global_route and from extracted parasitics at 11_finish.

.. table:: Table 2.1. slice-13 by stage

   =========================== ========== ========== ========== ==========
   Item                        7_scan     8_cts      9_global   11_finish
   =========================== ========== ========== ========== ==========
   Worst setup, clk_core       +38.9 ps   +5.6 ps    +0.1 ps    +30.5 ps
   Register to register        +38.9 ps   +5.6 ps    +0.1 ps    +37.6 ps
   Total negative slack        0          0          0          0
   Worst hold, FF              +4.1 ps    +8.9 ps    +4.2 ps    +0.1 ps
   Global route overflow       --         --         0          --
   Router violations           --         --         --         0
   Cells (no taps or fill)     --         31,329     31,530     31,530
   SLVT cells                  0          136        165        165 (0.5%)
   =========================== ========== ========== ========== ==========

Detailed routing took five iterations, ending at 0 violations, with no
antenna violation (the ASAP7 technology file has no antenna rules, so this
figure says little). Utilization without fillers is 54.6%. The worst hold
path after extraction runs from the INIT sweep's row counter to the inline
SRAM's address pins, where the SRAM's 50 ps hold time meets an SRAM clock
that arrives 71 ps after the flop clock::

   u_inline/u_sram/u_macro/addr_in[1] (fakeram_256x128)   251.4   data arrival
   library hold time                                        50.0
   slack (MET)                                               0.1

3 Not checked here
==================

The sign-off command's full run on this database is recorded separately.
The hold margin of +0.1 ps leaves no room for the 4 to 6 ps by which hold
inside a block can read worse in flat timing.

4 Picture
=========

``runs/ase_slice_routed.png`` shows the finished slice of this run, drawn
by ``make slice-routed-image`` from its DEF: the six SRAMs along the north
edge with their pin wires, and the cells and fillers below. The picture
was later redrawn from the slice of slice-14, with the cells colored by
module and the clock tree drawn.
