=========================================
top-11: Top Global Route with Room at DMA
=========================================

1 Run
=====

The top was synthesized and placed on the views of the routed slice of
slice-13, with its scan chains stitched, and taken through the clock tree
and global routing by ``make`` (commit 1beb7c1, 8 threads). Against top-10,
the DMA stages 1 and 3 stand 12 um in from the west and east edges, so that
the 513 port buffers at each end, which join no fence, have a strip of
their own between the pins and the stage. The channels between slice
columns are 9.936 um, on the M5 pitch.

2 Results
=========

Global routing ended with no overflow, where top-10 had 424 at the west
entry::

   Total         11075282       1401768           12.66%             0 /  0 /  0
   flow: 9_global_route_initial overflow 0

The figures of each stage are given in the following table. Setup is at SS
and hold at FF, with ideal clocks up to the tree.

.. table:: Table 2.1. top-11 by stage

   =========================== ============ ============ ============
   Item                        6_detail     8_cts        9_global
   =========================== ============ ============ ============
   Worst setup, clk_core       -14.1 ps     +2.4 ps      -57.8 ps
   Worst setup, clk_dma        +215.0 ps    +50.8 ps     +15.3 ps
   Register to register        -14.1 ps     +3.5 ps      -14.5 ps
   Total negative slack        -182.9 ps    0            -267.7 ps
   Worst hold, FF              -1.1 ps      +8.5 ps      +0.6 ps
   Global route overflow       --           --           0
   Cells (top only)            20,741       28,248       28,531
   SLVT cells                  6            247          298 (1.0%)
   =========================== ============ ============ ============

3 Worst paths
=============

At placement the worst path ran from slice 0's response buffer through
the merge and the configuration logic into the local queue, 24 cells
within the period. After the tree, the worst path is an operation input.
Its input delay counts from the mean clock arrival at the port registers,
and that mean is late because the tree leaves the response-buffer entries
behind their clock gates 508 ps after the earliest register. The tree
reached them through a chain of 15 delay buffers::

   clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)          176.6
   delaybuf_53_clk_core/Y ... delaybuf_67_clk_core/Y  684.9
   g_slice[1].u_response_buffer/g_entry[0].u_clock_gate/u_cell/GCLK   757.5
   input external delay                              1327.8
   u_dispatch/lane1_order_q$_SDFF_PP0_/D             1948.2
   slack (VIOLATED)                                   -57.8

The clock report gives 402.3 to 909.8 ps of latency on ``clk_core`` (507.5
ps of skew) and 347.4 to 715.6 ps on ``clk_dma`` (368.2 ps). The tree
builder balances the top's registers against the slices' insertion delay
(163 to 247 ps at SS) and the gated branches, and 7,500 hold buffers
followed. The top's own cells grew from 20,741 to 28,531, over the 28,000
of the specification's limit, most of them hold buffers that the skew
called for.

4 Open
======

The top's clock tree must be built for the design: the slice clock gates
and the response-buffer gates reached early, without delay chains, and the
port registers within the sign-off skew bound. Detailed routing, the GDS
and the sign-off run of the top were not run.
