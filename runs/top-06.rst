=====================================
top-06: Top Placed with Spine Fences
=====================================

1 Run
=====

The top was placed with fences for the three DMA stages and the core logic
and none for the clamps (top-05). Its own logic came to 15,870 cells after
synthesis and 20,600 after placement, with the eight slices as the abstract
of slice-05.

2 Legalization
==============

Detailed placement first left two cells without a site, a repair buffer and
a gate of the top's own logic that the resizer had put inside a fence::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  place13633
   [INFO DPL-0035]  _551_

With a maximum displacement of 2,000 sites and 400 rows, every cell was
placed (the largest move was 54.5 um), but setup fell from +42.5 ps at global
placement to -97.3 ps. The worst path ran from a response buffer of slice 0
through ``u_config`` into ``u_local_queue``, where an HAxp5 drove a wire
that legalization had stretched, at 247 ps of slew. Slew and setup are now
repaired once more after legalization, followed by a second detailed
placement.

The figures before and after that repair are given in the following table.

.. table:: Table 2.1. top-06 detailed placement

   ============================== ========== ==========
   Item                           Before     After
   ============================== ========== ==========
   Worst setup, clk_core          -97.3 ps   +13.0 ps
   Worst setup, clk_dma           +38.5 ps   +38.5 ps
   Register to register           -97.3 ps   +38.7 ps
   Total negative slack           -4,100 ps  0
   Worst hold, FF, ideal clocks   +16.7 ps   +16.7 ps
   SLVT cells                     0          0
   ============================== ========== ==========

3 Worst paths
=============

The worst ``clk_core`` path runs from ``op_data[43]`` at its 500 ps input
delay through the opcode and address checks of the lane decode in
``u_ingress`` to ``u_dispatch/grant0_q[5]``, 14 cells after the input
buffer. The lane decode sits between the port and the first register, so
this path and the one in top-02 carry both the external budget and the
decode. The worst ``clk_dma`` path is ``scan_en`` at its 100 ps budget into
the SE pins of DMA stage 3 at the east end.

The floorplan check passed, with every cell of the four fences inside it::

   pass  region dma_west holds its 1030 cells (0 outside)
   pass  region core_logic holds its 10768 cells (0 outside)
   check_floorplan: all passed

4 Not checked
=============

This database was made by running ``flow/6_detail_place.tcl`` on the
5_global_place database of the same run after the script changed, so the
next ``make top-place`` repeats the stage (and the slice's, whose script is
shared). The clamps are not fenced and their distance to the slice port
edge is not checked. Hold is not repaired before the clock tree, and the
scan inputs stay open until the chains are stitched.
