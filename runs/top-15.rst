===========================================================
top-15: Clock Tree and Global Route at Another Thread Count
===========================================================

1 Run
=====

The scan-stitched top of the closing run signoff-04 (7_scan_chains.odb,
placed on the routed slice views of that run) was taken through the clock
tree and global routing stages a second time, by the stage scripts at 3
threads, in a separate folder. The scripts were those of signoff-04 with
one change in ``flow/common.tcl`` that allowed the resizer to size the
top's scan flops up (SDFHx2 to SDFHx4). The resizer sized none of them, so
that change was taken out again and is not on main.

2 Results
=========

The clock tree stage gave the same figures as signoff-04 at 12 threads,
to the last cell. Global routing did not. Its figures differ already
before any repair, on the first global route of the stage::

   signoff-04, 12 threads:  flow: 9_global_route_initial clk_core setup -95.3 ps
                            flow: 9_global_route_initial clk_dma setup 24.5 ps
   top-15, 3 threads:       flow: 9_global_route_initial clk_core setup -102.6 ps
                            flow: 9_global_route_initial clk_dma setup -33.5 ps

The following table gives both runs at the end of the stage.

.. table:: Table 2.1. Global route stage at 12 and 3 threads

   ============================== =============== ===============
   Item                           signoff-04      top-15
   ============================== =============== ===============
   Threads                        12              3
   Setup, ``clk_core``            -29.9 ps        -7.4 ps
   Setup, ``clk_dma``             +26.3 ps        +3.8 ps
   Total negative slack           -657.6 ps       -60.3 ps
   Hold                           +8.4 ps         -1.7 ps
   Hold buffers of the stage      96              130
   Cells                          27,223          27,236
   Overflow                       0               0
   ============================== =============== ===============

The worst path of signoff-04 runs from a response buffer's read pointer
(an x1 scan flop with 11 loads and a 176.9 ps output slew) through the
merge's grant and lane multiplexers into ``rsp_data``. The worst of top-15
runs from ``u_ingress/lane_pending[0]``, a register of the input group,
which is clocked 20 ps after the mean, into the local queue.

3 Outcome
=========

The global route stage's results change with the thread count by tens of
picoseconds, so a figure at global routing is only comparable with one at
the same thread count. The flow pins 12 threads in ``make signoff`` and the
closing figures are those. The x1 read pointers stay, because the resizer
sized no flop in the trial even where they lay on the worst path, and the
merge path is left open.
