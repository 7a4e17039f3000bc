=======================================================
slice-01: First Full-Size Slice Floorplan and Placement
=======================================================

1 Run
=====

The slice was synthesized at full size (``IN_FLIGHT`` 16) with
``make slice-synth`` and taken through ``make slice-place``. The outline is
derived from the synthesized cell area by ``flow/slice/2_floorplan.tcl`` on
every run, so later runs repeat the derivation below with their own netlist.

2 Outline derivation
====================

Utilization is counted as standard cells, taps and macros over the core, at
a target of 54%. Flops are counted as the scan flops that replace them before
placement (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1). The aspect
ratio is that of the planned 165 x 135 um core. Taps are estimated from the
outline at one per 50 um of row, alternating rows, plus the end caps.

The derivation for the first synthesis and for the current RTL is given in
the following table.

.. table:: Table 2.1. Slice outline

   ================================== ==================== ====================
   Item                               First netlist        Current RTL
   ================================== ==================== ====================
   Synthesized cells                  36,093               30,636
   Flops, counted as scan flops       4,717                3,664
   Cell area, scan flops counted      4,718.7 um2          3,889.3 um2
   Macro area (5 x 256x128, 256x64)   7,724.6 um2          7,724.6 um2
   Core from 54%                      168.534 x 137.970 um 162.864 x 133.380 um
   Taps and end caps placed           2,959                2,873
   Utilization with taps, synthesized 53.9%                53.8%
   Utilization placed                 53.6%                53.6%
   ================================== ==================== ====================

The die adds a margin of 1.08 um (four rows) on each side, so the current
slice is 165.024 x 135.540 um, within a micron of the plan. The outline is
snapped to the site (0.054 um) and row (0.27 um) grid, which moves the planned
figure by under 0.1 point. Placement removes synthesis buffers and adds port
buffers and repeaters, and the net effect has stayed within half a point.

3 Macro row and channels
========================

The six macros stand along the north edge with their tops flush with the
core: bank 0 (MY), bank 1, inline store (MY), directory, bank 2 (MY) and
bank 3. Each mirrored macro has its pins on the east edge, facing the pins of
its partner across a shared channel. With the current outline the three
channels are 20.74 um wide. The directory is 42 um tall, so the issue logic
also fills the space below it.

4 Results
=========

The first run placed the slice and crashed in the report after detailed
placement::

   [ERROR STA-0566] report_cell_usage requires zero or one positional arguments.

The report now writes with ``-file``. Timing at SS with 5% derates and 38 ps
of uncertainty, ideal clocks, is given in the following table.

.. table:: Table 4.1. slice-01 timing

   ============================== =========
   Item                           Value
   ============================== =========
   Worst setup slack, clk_core    +33.4 ps
   Worst register-to-register     +53.0 ps
   Total negative slack           0
   Worst hold, FF, ideal clocks   -4.0 ps
   Placed cells                   34,566
   SLVT cells                     0
   ============================== =========

The worst path was ``scan_en`` at its 800 ps budget into the SE pins. The
worst register path ran from ``u_pipeline/s3_size`` through the run
allocator to ``u_allocator/in_use``, 27 cells deep.

5 Not checked
=============

The scan inputs (SI) stay open until the chains are stitched, so
``check_setup`` lists every scan flop's SI as an unconstrained endpoint. Hold
is not repaired before the clock tree.
