==============================================
slice-15: Clock Branch for the Port Registers
==============================================

1 Run
=====

The slice's clock tree was rebuilt from the scan-stitched placement of
slice-14 (7_scan_chains.odb) with the new script slice/8_clock_tree.tcl,
and the result was taken through global routing, by ``make`` at 4 threads::

   make slice-cts FLOW_THREADS=4
   make build/flow/slice/9_global_route.odb FLOW_THREADS=4

The port registers are found by query. They are the start points of the
functional output ports and the end points of the functional input ports,
178 in all: 121 input registers and the 57 output registers, which also
take rst_n from the pin. They leave clk_core before the tree builder runs
and get a driver and a net of their own, which the tree builder buffers
separately (25 buffers, 3 levels). The driver is then moved beside the
root buffer of the register tree and fed from clk_core. Two BUFx4 delay
buffers in front of it and the choice of its size (BUFx12f was nearest)
bring the mean of the port registers to within 4.0 ps of the other
registers at SS::

   flow: 8_cts port registers 232.1 ps, other registers 323.1 ps at SS before the delay buffers
   flow: 8_cts pass 1 2 delay buffers, port registers 314.3 ps, other registers 310.3 ps at SS, 47.5 ps a buffer
   flow: 8_cts port registers 314.3 ps (spread 10.3) at SS, 155.2 ps (spread 6.1) at FF
   flow: 8_cts other registers 310.3 ps (spread 33.1) at SS, 151.2 ps (spread 24.6) at FF

These figures include the clock pin's driving cell of the constraints.

2 Port Register Insertion Delay
===============================

The insertion delays below were measured as the views are written, one
corner a session, without the clock's driving cell and with placement
parasitics. The figure at SS is the late arrival at each register's CLK
pin and the figure at FF the early one, both derated. The first column is
slice-14's own tree at the same stage.

.. table:: Table 2.1. Insertion delay after the clock tree

   ================================== ============== ==============
   Item                               slice-14       slice-15
   ================================== ============== ==============
   Port registers, SS                 202.2-211.9    202.8-213.0
   Port register spread, SS           9.7 ps         10.2 ps
   Port register mean, SS             207.1 ps       206.1 ps
   Other register mean, SS            205.8 ps       203.7 ps
   Port register spread, FF           5.2 ps         6.0 ps
   Port register mean, FF             112.9 ps       115.6 ps
   Other register mean, FF            113.2 ps       112.6 ps
   ================================== ============== ==============

The tree builder alone had already put the port registers in a band of
under 10 ps at SS, at the mean of the other registers. They lie along the
south edge, close together and near the clock pin, and its H-tree reached
them through as many buffers as the rest. The branch keeps this band but does
not narrow it.

3 Timing and Cells
==================

The stage figures of both runs are given in the following table. Setup is
at SS and hold at FF.

.. table:: Table 3.1. Clock tree and global route

   ================================== ============== ==============
   Item                               slice-14       slice-15
   ================================== ============== ==============
   Setup after the tree               +9.0 ps        -13.7 ps
   Hold after the tree                -33.6 ps       -30.5 ps
   Hold buffers at 8_cts              1,094          1,133
   Setup at 8_cts                     +5.6 ps        +7.0 ps
   Hold at 8_cts                      +8.9 ps        +9.2 ps
   Cells at 8_cts                     31,329         31,385
   Clock buffers at 8_cts             744            759
   Hold before repair at global route -4.5 ps        -32.0 ps
   Hold buffers at global route       182            1
   Setup at global route              +0.1 ps        -16.5 ps
   Hold at global route               +4.2 ps        -20.2 ps
   Global route overflow              0              0
   Cells at global route              31,530         32,059
   ================================== ============== ==============

Global routing ended worse than slice-14 on both checks, and the cause was
not established. The worst hold before repair was at the address pins of
SRAM bank 3, whose clock buffer now hangs on another leaf net
(clknet_5_30 instead of clknet_5_31) and whose buffer stage takes 98.5 ps
at FF. After repair the worst hold is at the write data of bank 0, whose
buffer stage takes 117.4 ps. The SRAM buffers of banks 0 and 3 stand as far
from their leaf nets as in slice-14 (54.2 and 54.8 um against 54.1 and
55.4 um). Hold repair inserted one buffer::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   flow: 9_global_route clk_core setup -16.5 ps
   flow: 9_global_route hold -20.2 ps

The worst setup path runs from u_probe/s3_hit[7] to u_pipeline/s4_row[69],
inside the slice. The branch is therefore taken out of the flow again, and
the slice keeps the tree builder's own tree.

4 Cause of the Top's Hold Miss
==============================

The top times its response buffer entries and the other registers at the
slice ports against one insertion delay of the slice, the mean of the
minimum and maximum clock tree path of the slice's Liberty view at SS. The
slice's own port budgets, however, count from the mean arrival at its
registers. The two figures differ, because the maximum clock tree path is
the clock pin of SRAM bank 1, not a register. The figures of slice-14's
routed views and extracted database are given in the following table.

.. table:: Table 4.1. Liberty midpoint and register mean of slice-14

   ================================== ============== ==============
   Item                               SS             FF
   ================================== ============== ==============
   min_clock_tree_path                166.3 ps       105.3 ps
   max_clock_tree_path (SRAM bank 1)  248.3 ps       169.7 ps
   Midpoint used by the top           207.3 ps       137.5 ps
   Mean of every register             182.4 ps       116.4 ps
   Mean of the port registers         180.4 ps       114.5 ps
   Difference, midpoint to mean       24.9 ps        21.1 ps
   Top hold at resp_data, signoff-03  -24.7 ps       -21.5 ps
   ================================== ============== ==============

The register means are midway between the early and late arrival, as in
the port budgets. The top's entry registers are thus aimed about 25 ps at
SS and 21 ps at FF after the slice registers that launch resp_data, which
is the size of the hold miss. The same offset costs setup on the paths
from the top into the slice's input registers. A narrower band at the
slice's ports cannot remove it. The top must balance against the mean
register arrival of the slice, which the views stage would then have to
write out, because the Liberty view does not carry it.

5 Not Run or Not Checked
========================

Detailed routing, 10_eco, 11_finish and the views were not run, because
global routing failed both checks, so there is no new Liberty view and no
extracted figure for slice-15. Why hold repair stopped after one buffer was
not studied. The top was not
rerun against it. The branch's balance has no check of its own. It reports
its figures, and a port register set that the query leaves empty stops the
stage with a division by zero. A comment was added to the script after the
run.
