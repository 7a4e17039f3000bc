========================================
slice-10: SRAM Clocks Behind the Flops
========================================

1 Symptom
=========

The first clock tree of the slice met setup, but hold repair inserted 2,184
buffers after it and global routing left hold failing at the fast corner::

   [INFO RSZ-0032] Inserted 2184 hold buffers.
   flow: 9_global_route clk_core setup -3.1 ps
   flow: 9_global_route hold -13.3 ps

Every failing path ended at an SRAM write-data pin. The capture clock of
bank 1 reached its pin 76 ps after its leaf buffer, and about 115 ps after
the flops that launch the data::

   31.5  188.0 ^ clkbuf_leaf_75_clk_core/Y (BUFx12_ASAP7_75t_L)
   76.2  275.3 ^ u_probe/g_bank[1].u_sram/u_macro/clk (fakeram_256x128)
   50.0  325.4   library hold time

2 Cause and fix
===============

The SRAM clock pins had been taken off the clock before the tree and each
was joined to the nearest register leaf net after it. The pins lie near
the north edge of the macro row, 48 to 54 um from the nearest leaf buffer
for the four bank SRAMs, so each leaf drove a long extra wire and, for
banks 1 and 2, a second SRAM as well. A buffer beside each pin, still fed
from the leaf net, did not help (2,241 hold buffers), because the long wire
then sat in the buffer's input.

Each SRAM now gets a BUFx12 beside its clock pin, fed from the net that
feeds the nearest register leaf. The SRAM buffer thus stands at leaf depth
next to the leaf buffers. The SRAM clocks arrive about 40 ps after the flops
at FF instead of 115 ps.

3 Figures
=========

The runs before and after the fix are compared in the following table.
Both start from the same placement and use the same repair settings.

.. table:: Table 3.1. Slice clock tree and global route

   ================================= ============== ==============
   Item                              Leaf net       Leaf depth
   ================================= ============== ==============
   Hold buffers after the tree       2,184          969
   Setup after the tree, SS          +12.1 ps       +11.7 ps
   Hold after the tree, FF           +3.4 ps        +9.4 ps
   Global route overflow             0              0
   Setup at global route, SS         -3.1 ps        -3.2 ps
   Hold at global route, FF          -13.3 ps       +2.3 ps
   Cells at global route             33,787         31,377
   Cell area at global route         4,210.5 um2    4,034.6 um2
   ================================= ============== ==============

4 Not checked
=============

The SRAMs are still clocked about 40 ps after the flops, because the wire
to each SRAM buffer is as long as before. Taking the SRAM buffers one level
higher in the tree was not tried. The run ran on a copy of the placed
slice as 7_scan_chains.odb, without scan stitching.
