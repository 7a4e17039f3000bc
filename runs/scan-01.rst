========================================================
scan-01: Scan Chains Stitched and Shifted at Both Levels
========================================================

1 Run
=====

The chains were stitched on copies of the placed slice (slice-05) and the
placed top (top-06) with ``make slice-scan-chains top-scan-chains
FLOW_THREADS=2``. The stitched databases were then walked by
``make slice-chain-check top-chain-check`` and shifted by
``make scan-shift-slice scan-shift-top``. The shift simulation runs in
Verilator on the netlist that the stage writes, with cell models read from
the kit's typical Liberty of all three Vt flavors, the project's SRAM and
clock gate models, and the stitched slice netlist in each of the eight
slices of the top.

2 Chains
========

Every scan flop of both levels is on a chain, and none of the six port pairs
of the top is left unused. The chain checks passed every item on both
stitched databases. The chains are given in the following table. The
wire is the Manhattan length from port to port through the flops before
repair, as an estimate.

.. table:: Table 2.1. Stitched chains

   ============ ========== ========= ================ =========== ================
   Part         Clock      Chains    Flops a chain    Inverted    Wire
   ============ ========== ========= ================ =========== ================
   Slice        clk_core   0 to 3    916              no          1,945-2,224 um
   Top core     clk_core   32 to 35  807              yes         1,494-2,079 um
   Top DMA      clk_dma    36, 37    769, 770         yes, no     2,253, 3,342 um
   ============ ========== ========= ================ =========== ================

At the top, the chain ends lie in the spine and the scan ports on the south
edge, about 150 um away. The first attempt put the output gates' scan_en on
the root of its buffer tree, and the long wire took clk_dma from +38.5 ps to
-397.7 ps on the unbuffered chain end and to +18.0 ps on the scan enable
paths. The stage now repairs the new nets (75 buffers in 18 nets at the top,
none in the slice) and takes the gates' enable from the nearest tree net
with at least 100 ps of slack::

   scan: scan_out[37] gate enabled from net16300, 150 um away
   scan: chain 37 on clk_dma, 770 flops, inverted 0, 3342 um of wire
   flow: 7_scan_chains clk_dma setup 38.4 ps

Timing at SS with ideal clocks, before and after stitching, is compared in
the following table.

.. table:: Table 2.2. Timing before and after stitching

   ========================== ================ ================
   Item                       6_detail_place   7_scan_chains
   ========================== ================ ================
   Slice setup, clk_core      +50.5 ps         +38.9 ps
   Slice hold, FF             +1.7 ps          +4.1 ps
   Top setup, clk_core        +13.0 ps         +8.4 ps
   Top setup, clk_dma         +38.5 ps         +38.4 ps
   Top hold, FF               +16.7 ps         +15.4 ps
   ========================== ================ ================

The slice loses 11.6 ps because its worst path starts at
``lane_valid[0]``, whose QN now also drives the next flop's SI (1.7 fF
against 0.7 fF). The top's clk_core path from ``op_data[43]`` is unchanged
in its cells, and the 4.6 ps come from cells moved by the second
legalization around the repair buffers. No setup repair runs in the stage.

3 Shift Simulation
==================

A pseudo-random pattern of 1,896 cycles (twice the longest chain plus 64)
was shifted at 10 ns on both clocks. Every chain left its pattern after
exactly its reported length, with its reported inversion::

   scan:    31      916   0      916   0  pass
   scan:    32      807   1      807   1  pass
   scan:    37      770   0      770   0  pass
   scan: PASS 38 chains, 1896 cycles

The run times are given in the following table.

.. table:: Table 3.1. Shift simulation times, two threads

   ======= ========= ======== ==========
   Level   Build     Shift    Result
   ======= ========= ======== ==========
   Slice   70 s      1 s      4 pass
   Top     272 s     2 s      38 pass
   ======= ========= ======== ==========

The first top build took 856 s, of which Verilator's data-flow graph
optimizer took 718 s. The script now switches that optimizer off and
compiles the model without C++ optimization, which gives the times above.

4 Failure on a Cut Chain
========================

The slice netlist was copied and the SI of flop 400 of chain 2
(``u_inline/s2_row[58]``) was tied low by a sed on the copy::

   sed '66794s/\.SI(\\u_inline\/_0298_ )/.SI(1'"'"'b0)/' 7_scan_chains.v

``tests/scan/scan_shift.sh slice`` on the copy found no delay at which
chain 2 matched and exited with status 1::

   scan:     2      916   0     none   -  FAIL
   scan: FAIL 1 of 4 chains

The same was done at the top, on a copy of its netlist with the SI of flop
300 of chain 36 (``u_dma_stage1/out_data[470]``) tied low. The other 37
chains passed::

   scan:    36      769   1     none   -  FAIL
   scan: FAIL 1 of 38 chains

Run on a folder without a netlist, the script stopped with
``scan: FAIL .../7_scan_chains.v is missing`` and status 1. The chain check
was run on a copy of the stitched slice database in which the SI of the
same slice flop was disconnected by ``dbITerm disconnect``, and failed
three items::

   FAIL  chain 2 from scan_in to scan_out, 400 flops of at most 1300 (broken)
   FAIL  every scan flop on one chain (3148 of 3664, 0 more than once)
   FAIL  chains on clk_core balanced (916 916 400 916)
   check_floorplan: 3 failed

5 Not Checked
=============

The simulation is two-state and without delays, so it shows the
connection of every chain but not shift timing or unknown values. Shift
hold is not repaired before the clock tree, and the setup lost in
stitching is not repaired in the stage. The top was simulated with the
slice's stitched netlist, while its own flow still reads the slice views of
the unstitched slice.
