==========================================
top-02: Spine Regions Ignored by Placement
==========================================

1 Symptom
=========

The top met both clocks at placement, and the floorplan check failed on
every spine region::

   flow: 6_detail_place clk_core setup 13.9 ps
   flow: 6_detail_place clk_dma setup 47.3 ps
   FAIL  region dma_west holds its 517 cells (517 outside)
   FAIL  region dma_middle holds its 517 cells (369 outside)
   FAIL  region core_logic holds its 7540 cells (3213 outside)
   FAIL  region clamp0 holds its 62 cells (62 outside)

2 Cause and fix
===============

Two faults added up. The regions were inclusive and held their cells
directly, which the global placer does not read: its log initialized only
the top-level region. The scan swap then rebuilt every flop as a new
instance, which left its region, so each DMA region kept 517 of its 1,030
cells (the valid flop, the clock gate and the data flops' inverters).

The regions are now exclusive fences, each with a group that holds the
cells, and the swap adds each scan flop to the group of the flop that it
replaces. The placer then initializes one region for each fence::

   [INFO GPL-0032] ---- Initialize Region: dma_west
   [INFO GPL-0015] Region area:                   895.860 um^2

3 Figures
=========

The figures of this run, before the fix, are given in the following table.

.. table:: Table 3.1. top-02 at placement

   ============================== ==========
   Item                           Value
   ============================== ==========
   Worst setup, clk_core          +13.9 ps
   Worst setup, clk_dma           +47.3 ps
   Register to register           +136.0 ps
   Worst hold, FF, ideal clocks   +17.9 ps
   Placed cells (top only)        20,303
   SLVT cells                     22 (0.1%)
   ============================== ==========

The worst ``clk_core`` path ran from ``op_data[58]`` at its 500 ps input
delay through the lane decode in ``u_ingress`` to
``u_dispatch/go_dispatch0_q``, 15 cells after the input buffer. The worst
``clk_dma`` path ran from DMA stage 3 to ``dma_o_data[105]`` through three
repeaters, because stage 3 was not at the east end.
