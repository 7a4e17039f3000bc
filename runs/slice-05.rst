=====================================
slice-05: Slice Placed on Current RTL
=====================================

1 Run
=====

The slice RTL changed twice during the flow's first runs, and each change
reran the flow from synthesis. The current netlist has 30,636 cells and
3,664 flops. Its outline is 162.864 x 133.380 um of core (Table 2.1 of the
slice-01 record), and the floorplan and early sign-off checks passed on the
placed database.

2 Results
=========

Timing at SS with 5% derates and 38 ps of uncertainty, ideal clocks, is
given in the following table.

.. table:: Table 2.1. slice-05 at placement

   ============================== ==========
   Item                           Value
   ============================== ==========
   Worst setup, clk_core          +50.5 ps
   Register to register           +50.5 ps
   Total negative slack           0
   Worst hold, FF, ideal clocks   +1.7 ps
   Placed cells                   29,491
   Cell area                      3,829.8 um2
   Utilization                    53.6%
   SLVT cells                     0
   Placement overflow             0.0989
   ============================== ==========

The worst path is the issue cycle's hazard check. It runs from
``lane_valid[0]`` through the ingress queue head, the in-flight compare in
``u_tracker`` and the issue decision in ``u_issue`` back to the ingress
queue, ending at ``u_ingress/entry[0][136]``, 29 cells deep. The run
before (slice-04) was limited by the run allocator instead, from
``u_pipeline/s3_size`` through ``u_allocator`` to ``u_rehash/group``, at
+51.9 ps.

3 Not checked
=============

The global placer's routing estimate ended above its target::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.1139

Routing is not run at this stage, so the channels between the macro pairs
are the first place to look once it is. Hold is not repaired before the
clock tree, and the scan inputs stay open until the chains are stitched.
