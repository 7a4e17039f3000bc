=================================================
top-10: Top on the Routed Slice, Stopped at Route
=================================================

1 Run
=====

The top was synthesized, placed and given its clock trees on the views of
the routed slice of slice-12, with two changes to its floorplan and grid.
The channels between slice columns are 9.936 um (184 sites, 207 M5 pitches)
instead of 9.99 um, so that every column stands on a multiple of the 48 nm
M5 pitch, as the slice width does. The slices' M5 pins then lie on the
top's M5 tracks in all four columns. Before, the columns were 6 nm apart
modulo that pitch, the kind of fault that stopped the slice in slice-11.
The M6-M7 power vias use the cut pitch {0.34 0.08}. The scan stitching
stage had not landed, so 7_scan_chains.odb was a copy of the placed
database.

2 Results
=========

The top met setup and hold after the tree, and global routing then ended
with overflow at the west edge, which stopped the stage::

   Total         11079899       1483204           13.39%            16 / 23 / 424
   flow: 9_global_route_initial overflow 424

The figures of each stage are given in the following table. Setup is at
SS and hold at FF, with ideal clocks at placement.

.. table:: Table 2.1. top-10 by stage

   =========================== ============ ============ ============
   Item                        6_detail     8_cts tree   8_cts
   =========================== ============ ============ ============
   Worst setup, clk_core       +8.0 ps      -307.8 ps    +4.4 ps
   Worst setup, clk_dma        +97.1 ps     -48.3 ps     +3.9 ps
   Register to register        +8.5 ps      -45.8 ps     +17.7 ps
   Total negative slack        0            -3,294 ps    0
   Worst hold, FF              -1.4 ps      -51.6 ps     +8.6 ps
   Hold buffers added          --           --           3,553
   Cells (top only)            20,746       --           25,208
   Cell area                   3,233.5 um2  --           3,655.3 um2
   SLVT cells                  0            --           209 (0.8%)
   =========================== ============ ============ ============

3 Congestion at the DMA entry
=============================

All 111 congested cells of the routing grid lie within 20 um of the west
edge, between y = 140 and 160 um, where the 512 DMA data inputs enter
along the edge and turn into the dma_west fence (x = 3.1 to 17.1 um,
y = 150.5 to 204.5 um). The port buffers join no fence, so they stand in
the 2 um strip west of the fence and in the channel under it, above
slice 4. The congested cells carry the DMA inputs and their buffered nets::

   srcs: net:net298 net:net330 ... net:dma_i_data[1] net:dma_i_data[262] ...
   comment: capacity:24 usage:28 overflow:4
   bbox = (7.9800, 148.2000) - (8.5500, 148.7700) on Layer -

This is a placement fault. Spreading the DMA input pins over the whole
west edge of the spine and leaving the port buffers room beside the fence
are the next steps. A global route alone with a layer adjustment of 0.10
in place of 0.25 was tried on the same database. It was still removing
overflow when its 25-minute limit stopped it, and it gave no figure.

4 Clock tree
============

The tree met timing after repair but is not fit for sign-off. The tree
builder put the 40 clock gates of clk_core (eight slice gates and 32 gates
of the response-buffer entries) on its macro tree and balanced the register
tree against the slices' insertion delay (163 to 247 ps at SS) with 89
delay buffers, up to 17 in series. The figures at SS were:

   * clk_core: latency 397.0 to 840.4 ps at the registers (443 ps skew),
     with the response-buffer entries latest.
   * clk_dma: latency 342.3 to 665.3 ps (323 ps skew), with DMA stage 2
     latest behind its clock gate.
   * Each slice clock gate (ICGx1) drives its slice's clock pin alone,
     which the tree builder skips (CTS-0041), at 376 ps of slew against the
     320 ps limit.

Sign-off holds the registers on port paths within 30 ps of the mean
arrival, so this tree would fail there. Larger slice clock gates, trees
under the gated nets and a tree that reaches the slice pins early without
delay chains are open.

5 Not run
=========

Detailed routing, fill, extraction and the GDS of the top were not run.
The 3_pdn stage gave 100 PDN-0110 warnings, all at x = 348.944 um, where an
M7 VDD strap overlaps the M6 straps by 8 nm, too little for a via at the
new cut pitch. The grid check passed on all three nets.
