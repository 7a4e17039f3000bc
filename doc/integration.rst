==========================================
Ullmannite-ASE Integration Notes
==========================================

1 Design
========

``ase_top`` is a hardened block of 709.776 x 355.050 um in ASAP7, on the
always-on supply VDD. It holds eight copies of the hardened slice
``ase_slice``, which run on the switched supply VDDS, and it is placed on
the chip as one macro with bumps above it. The block runs two
asynchronous clocks. ``clk_core`` at 800 MHz serves the operation and
response streams and the slices, and ``clk_dma`` at 1 GHz serves a 512-bit
feed-through. The ports and their protocols are given in the interface
specification.

The block is signed off at both levels (signoff-11), and its open items
are given in section 10.
Each figure names the run that measured it, by the run names of the
project's run table and run records.

1.1 Hand-off views
------------------

``make handoff`` writes the views of each level from its final database
into a folder of its own, ``build/handoff/ase_top`` and
``build/handoff/ase_slice``, each with a ``SHA256SUMS`` file. Table 1.1
lists the files of one level.

.. table:: Table 1.1. Hand-off views of a level

   ============================ ===============================================================
   File                         Contents
   ============================ ===============================================================
   ``<level>.gds``              Layout, with the standard cells and, at the top, the slices
   ``<level>.lef``              Abstract with pins and obstructions
   ``<level>_slow.lib``         Timing model at SS (0.63 V, 100 C), extracted parasitics
   ``<level>_typical.lib``      Timing model at TT (0.70 V, 25 C)
   ``<level>_fast.lib``         Timing model at FF (0.77 V, 0 C)
   ``<level>.v``                Netlist without fill, taps and decaps
   ``<level>.spef``             Parasitics of the flow's own extraction
   ``<level>.<mode>.sdc``       Constraints of each sign-off mode, as plain SDC
   ============================ ===============================================================

The top's Liberty views are written from the ``func`` constraints without
the case analysis on ``scan_en``, so the ``scan_en`` arcs stay in the views
and ``scan_en`` is unconstrained in them. The SPEF comes from the
platform's one set of extraction rules and is the same for every corner.
Sign-off figures come from the sign-off command's own extraction, which
can differ from the flow's. On the top of top-16 it gave -43.9 ps of setup
at SS where the flow's extraction gave -42.4 ps (top-16). On the finished
top of signoff-07 the command passes setup in every mode, and the flow's
extraction gives +4.8 ps at SS (signoff-07). The slice's mean register
clock latency, which the views stage writes beside each Liberty view
(``ase_slice_<view>.latency``), is not part of the hand-off. Its figures
are given in section 3.2.

The current views are those of signoff-11 (commit f157c1c), written by
``make handoff`` from that run's finished databases of both levels, an
empty build of the whole design that signed off at both levels. The
slice's files are those on which the top of signoff-11 was built and
signed off. Every input pin of the slice's
timing views carries the kit's 320 ps slew limit (commit c781bfb), so a
top timed on them is checked for slew at the slice pins.

The modes are ``func``, ``sleep`` and ``shift`` at the top and ``func`` and
``shift`` at the slice (design specification, Table 2.2). Read back into
OpenSTA at SS, the views that handoff-01 wrote from the top of signoff-03
and the slice of slice-14 gave the sign-off slacks within 0.3 ps, in the
``func`` and ``sleep`` modes of the top and in ``func`` setup and
``shift`` hold of the slice (handoff-01). The views of signoff-11 have not
been read back, and hold at FF was never read back. The ``shift`` SDC holds
``scan_en`` at 1, and OpenSTA then passes no clock through the clock gates,
so the registers behind them are left untimed in that mode, 7,050
endpoints at the top. Each SDC holds the
port budgets of section 4 against a named reference register, the register
nearest the mean clock arrival, so it is only valid with the netlist it was
written from. The SRAM macros have no layout in the kit, so the GDS leaves
their cells empty, and their timing rests on the kit's typical-only Liberty.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower left. The slices
stand in two rows of four, the north row as drawn (R0) and the south row
mirrored about the x axis (MX), so that every slice faces its port edge to
the horizontal spine in the middle. Table 2.1 gives the outlines.

.. table:: Table 2.1. Outlines

   ================================ ====================== ==========================
   Item                             Size (um)              Run
   ================================ ====================== ==========================
   ``ase_top`` die                  709.776 x 355.050      top-16, handoff-01
   ``ase_top`` core                 707.616 x 352.890      top-16
   ``ase_slice`` die                165.024 x 135.540      slice-14, handoff-01
   Spine                            709.776 x 63.990       top-04
   Channels between slice columns   9.936 wide             top-10, top-11
   Channels at the north and south  9.990 high             Derived from top-04
   ================================ ====================== ==========================

The sign-off figures of signoff-10 give a die area of 252,006 um2 and a
core area of 249,711 um2, which these sizes match. The outline and
channel checks pass on the finished top of signoff-10, with the widest
channel at 9.99 um (signoff-10). The spine runs from y = 145.53 to
209.52 um (top-04), and the channels at the north and south edges are
derived from it and the slice height, 145.530 - 135.540 = 9.990 um. The slices are placed at
x = 9.936, 184.896, 359.856 and 534.816 um, the north row at
y = 209.520 um and the south row at y = 9.990 um. The block
routes signals on M2 to M7 and uses M8 and M9 for power only. Over the
slices only M7 is free for the top's signals, because the slices route up
to M6.

2.2 Signal pins
---------------

Every pin sits on the die edge. Table 2.2 gives the pins by interface, with
the span along the edge measured from the die origin.

.. table:: Table 2.2. Pins of ase_top

   ====================================================== ======= ========= =======================
   Pins                                                   Edge    Layer     Span (um)
   ====================================================== ======= ========= =======================
   ``clk_core``, ``rst_core_n``                           north   M7        x 325.6 to 339.3
   ``op_valid``, ``op_data``, ``op_ready``                north   M7        x 321.7 to 354.9
   ``rsp_valid``, ``rsp_data``, ``rsp_ready``             north   M7        x 355.0 to 388.3
   ``pm_off_req``, ``pm_power_good``, ``pm_ready_off``    north   M7        x 371.0 to 371.2
   ``clk_dma``, ``rst_dma_n``                             west    M6, M4    y 182.8 to 196.0
   ``dma_i_valid``, ``dma_i_data``                        west    M4, M6    y 150.9 to 196.2
   ``dma_o_valid``, ``dma_o_data``                        east    M4, M6    y 159.1 to 204.1
   ``scan_en``, ``scan_in``, ``scan_out``                 south   M7        x 185.0 to 524.9
   ====================================================== ======= ========= =======================

The north pins lie over the two middle slice columns and the DMA pins over
the spine. The spans are read from the top's LEF view of handoff-01,
written from the database of signoff-03, whose floorplan top-12, top-13
and top-14 share. The record of handoff-01 gives only the outline and the
pin count of that view (1,629 pins), so no run record prints the spans,
and no later run has recorded the pin positions.

2.3 Bumps and supplies
----------------------

The block takes its supplies from bumps on a 50 um grid, the first at
(25, 25) um from the die origin, 14 columns by 7 rows. The bump in column
c and row r carries VDD when (c + r) mod 3 is 0, VDDS when it is 1 and VSS
when it is 2. Each bump's pad covers M9 and M8 straps of its own net.

Two grids exist. The hand-off views of handoff-01 and the GDS of top-12
carry the first grid, with one 1.6 um strap of each net every 50 um beside
each bump column and row. The flow now draws the grid of ir-01, with a
2 um strap of each net every 10 um, of which the VDDS strap of every fifth
group lies on a bump column or row. Every finished top from top-16 on
carries the grid of ir-01, among them that of signoff-10, from which the
current hand-off views were written. The committed bump feed points match
the finished top of signoff-10 (signoff-10). Table 2.3 gives the supply
nets with the M9 straps of both grids.

.. table:: Table 2.3. Supply nets

   ======= ======= ========================= ============================ ======================================
   Net     Bumps   M9, first grid            M9, grid of ir-01            Supplies
   ======= ======= ========================= ============================ ======================================
   VDD     33      x = 22.08 + 50 c um       x = 21.668 + 10 k um         The top's own cells, clamps, DMA stages
   VDDS    33      x = 25.28 + 50 c um       x = 25.000 + 10 k um         The slices, switched by the card
   VSS     32      x = 28.48 + 50 c um       x = 28.332 + 10 k um         Ground of both
   ======= ======= ========================= ============================ ======================================

The bump counts are those of ``make bump-sources`` (check-02), and the
offsets those of the bump feed points in ``signoff/ase_top.bumps.toml``.
The M8 straps lie at the same offsets in y. VDDS has no power switch on
the chip. The card's regulator cuts and restores it, and the block only
sequences the slices around it (section 6). Inside the block the slices
keep the kit's pin name VDD on M6, which the top connects to VDDS.

3 Clocks
========

3.1 Clocks and periods
----------------------

The two clocks are asynchronous to each other, and no signal crosses
between them. Both run during reset, because each reset is synchronized on
its clock for its assertion as well as its release. Table 3.1 gives the
clocks.

.. table:: Table 3.1. Clocks

   ========== ============= ============ ================= ================= =================================
   Clock      Functional    Scan shift   Setup uncertainty Hold uncertainty  Loads
   ========== ============= ============ ================= ================= =================================
   clk_core   1.25 ns       10 ns        38 ps             8 ps              Top core logic, the eight slices
   clk_dma    1.00 ns       10 ns        30 ps             8 ps              DMA feed-through
   ========== ============= ============ ================= ================= =================================

3.2 Latency at the ports
------------------------

The port budgets of section 4 count from the mean arrival of the clock at
the block's port registers, not from the clock pin. The card's register
that meets a port must therefore be clocked as late as that mean arrival,
or its own budget must be reduced by the difference. Table 3.2 gives the
mean arrivals.

.. table:: Table 3.2. Mean clock arrival at the port registers, SS

   ========== ================================ ============ ===========================================
   Clock      Registers                        Arrival      Run
   ========== ================================ ============ ===========================================
   clk_core   Balance target of every group    631.2 ps     top-14, global route
   clk_core   Stream input registers           641.4 ps     top-14, global route
   clk_core   Stream output registers          627.5 ps     top-14, global route
   clk_core   Top's own registers              610.5 ps     top-12, clock tree
   clk_core   Balance target of the slices     637.8 ps     signoff-07, global route
   clk_dma    DMA stage 1, west                651.0 ps     top-12, clock tree
   clk_dma    DMA stage 3, east                662.1 ps     top-12, clock tree
   clk_dma    Every sink, mean                 606.2 ps     signoff-07, finished top, extracted
   clk_dma    DMA stage 3 valid flop           661.0 ps     signoff-07, finished top, extracted
   clk_core   Reference register of signoff-03 779.3 ps     fourstate-02, netlist of signoff-03, extracted
   ========== ================================ ============ ===========================================

The reference register of signoff-03 is the response buffer entry
``g_slice[7].u_response_buffer/g_entry[0].value[4]``, the register nearest
the mean arrival on the tree builder's tree of top-11 (fourstate-02). The
clock distribution of top-12 replaces that tree. It has been measured at
SS after the clock tree stage of top-12, where every group of registers
lies within 609.3 to 630.6 ps on ``clk_core`` and 642.7 to 662.1 ps on
``clk_dma``, and after the second balance on routed parasitics at global
route of top-14, where every ``clk_core`` group lies within 617.9 to
641.4 ps.

On the top of signoff-07, global route balanced the slices to a target of
637.8 ps, with every slice between 622.3 and 648.6 ps, and the latest
``clk_dma`` group stood at 725.3 ps against a target of 713.9 ps
(signoff-07). On the finished top the sign-off command's extraction puts
the ``clk_dma`` sinks at a mean of 606.2 ps and stage 3's valid
flop 54.8 ps after it, over the specification's 50 ps (signoff-07). The
routed ECO's ``clk_dma`` trim of commit 40a4a7d, run on the same database,
brought the worst port register to 32.7 ps from the mean, with stage 3's
valid flop at +14.1 ps and stage 1's clock gate group at -9.9 ps by the
flow's own timer (top-19). No ``clk_core`` arrival at the stream port
registers is recorded for that top. Arrivals at TT and FF, and that of the
``clk_dma`` reference of signoff-03 (``u_dma_stage1/out_data[388]``), are
not given in any run record. The hand-off Liberty of the top states the
insertion delay of each clock of the database that it was written from.

Each slice is clocked through a clock gate in the top, and its own tree
adds the insertion delay of Table 3.3, as stated in the slice's Liberty
views. The latest point of that range is an SRAM clock pin. The slice's
registers have a mean clock latency of 182.5 ps at SS on the views of
slice-13 (top-13), and 182.4 ps at SS and 116.4 ps at FF on those of
slice-14 (slice-15). The views stage writes this mean beside each Liberty
view (section 1.1), and the top's clock distribution counts each slice at
its clock pin's arrival plus that mean (top-13, top-14). Runs up to top-12
used the midpoint of the SS range, 207.5 ps on the views of slice-13.

The SS and FF figures of Table 3.3 are those of slice-15, Table 4.1. The
TT figures are read from the typical Liberty view that handoff-01 wrote,
and no run record prints them. No later run has measured the slice's
insertion delay or its mean register latency, so these figures of the
views of slice-14 are the newest, although the slice has been rebuilt
since (signoff-07).

.. table:: Table 3.3. Slice insertion delay, slice-14

   ======= ================= =================
   Corner  Earliest (ps)     Latest (ps)
   ======= ================= =================
   SS      166.3             248.3
   TT      127.7             198.5
   FF      105.3             169.7
   ======= ================= =================

4 Port budgets
==============

A budget is the share of the clock period that the card's side of a path
takes. An input budget of 500 ps leaves the block 750 ps of the 1.25 ns
period, and the card must present the input 500 ps after the clock edge at
the port registers (section 3.2) at the latest. The minimum budget of every
port is 0, so an input may change at that edge, and an output holds until
it. Inputs are timed
with a BUFx2_ASAP7_75t_R as driver, and outputs with a load of 10 fF. Table
4.1 gives the budgets by mode.

.. table:: Table 4.1. Port budgets of ase_top

   ============================================ ========== ========== ============ ============
   Ports                                        Direction  Clock      func, sleep  shift
   ============================================ ========== ========== ============ ============
   ``op_valid``, ``op_data``, ``rsp_ready``     in         clk_core   500 ps       500 ps
   ``op_ready``, ``rsp_valid``, ``rsp_data``    out        clk_core   560 ps       560 ps
   ``pm_ready_off``                             out        clk_core   560 ps       560 ps
   ``dma_i_valid``, ``dma_i_data``              in         clk_dma    450 ps       450 ps
   ``dma_o_valid``, ``dma_o_data``              out        clk_dma    450 ps       450 ps
   ``scan_en``, ``scan_in[35:0]``               in         clk_core   100 ps       100 ps
   ``scan_en``, ``scan_in[37:36]``              in         clk_dma    100 ps       100 ps
   ``scan_out[35:0]``                           out        clk_core   100 ps       100 ps
   ``scan_out[37:36]``                          out        clk_dma    100 ps       100 ps
   ============================================ ========== ========== ============ ============

In the ``shift`` mode both clocks run at 10 ns. ``rst_core_n``,
``rst_dma_n``, ``pm_off_req`` and ``pm_power_good`` are asynchronous. Each
enters a two-flop synchronizer, may change at any time, and must reach the
first flop within 1.0 ns of wire and buffering inside the block, which
the constraints set as a maximum delay for the sign-off timing. The scan
budget of 100 ps is the tester's side and leaves the spine time to reach
the slices at the functional period.

5 Resets
========

The two resets are active low and asynchronous at their pins. Each passes
a synchronizer of two flops on its own clock for its assertion and its
release, so its clock must run for it to take effect. They can be asserted
alone or together, in any order, and each leaves the other clock's logic
running. Table 5.1 gives their lengths. The testbench applies each alone in
traffic and both together at their minimum length (bench, reset run).

.. table:: Table 5.1. Resets

   =========== ============ ====================== ==============================================
   Reset       Clock        Minimum length         Effect
   =========== ============ ====================== ==============================================
   rst_core_n  clk_core     4 clk_core cycles      Streams, configuration and sequencer, and the
                                                   slices through OFF
   rst_dma_n   clk_dma      4 clk_dma cycles       DMA beats in flight dropped
   =========== ============ ====================== ==============================================

A core reset takes effect at the second ``clk_core`` edge after
``rst_core_n`` falls. After its release the sequencer passes through WAKE
(16 cycles), RELEASE (1 cycle) and INIT, in which every slice sweeps its
256 directory rows, so ``op_ready`` rises no earlier than 2 + 16 + 1 + 256
= 275 ``clk_core`` cycles after ``rst_core_n`` rises, and only while
``pm_off_req`` is 0 and ``pm_power_good`` is 1. The exact edges are given in
the interface specification, section 5. The four-state reset run on the
final netlists of signoff-07 saw ``op_ready`` rise 279 cycles after the
core reset (signoff-07).

6 Power sequence
================

6.1 Regulator handshake
-----------------------

VDDS is cut and restored by the card's regulator, and the block tells the
regulator when it may do so. ``clk_core`` must run throughout, because the
sequencer and the synchronizers of ``pm_off_req`` and ``pm_power_good``
work on it. The regulator must keep to the following order:

1. Raise ``pm_off_req``. The block stops taking operations, drains every
   operation it holds, and enters OFF, in which the slices are clamped,
   held in reset and their clocks stopped.
2. Wait for ``pm_ready_off``. VDDS may be cut only while ``pm_ready_off``
   and ``pm_off_req`` are both 1. ``pm_power_good`` may then fall.
3. Restore VDDS, and raise ``pm_power_good`` once VDDS is in range.
4. Drop ``pm_off_req`` only after ``pm_power_good`` is 1, and keep it low
   until ``pm_ready_off`` has fallen, at least 4 ``clk_core`` cycles later.
   The block then wakes the slices and raises ``op_ready`` no earlier than
   273 cycles after it leaves OFF.

Both inputs are seen two ``clk_core`` edges late, and ``pm_ready_off``,
which is driven from a register, follows ``pm_off_req`` three edges late.
The draining time in step 1 depends on the traffic held and on
``rsp_ready``, so it has no fixed bound.

6.2 Power fault
---------------

``pm_power_good`` at 0 in any state other than OFF is a power fault. The
block clamps and resets the slices at once, enters OFF and sets FAULT in
its STATUS register. Every operation accepted and not yet answered is lost
without a response. The host must discard every response transferred after
``pm_power_good`` falls until ``op_ready`` rises again while
``pm_power_good`` is 1. The block wakes again as in step 4.

6.3 Power intent
----------------

The power intent is ``upf/ase_top.upf`` (UPF 2.1). Table 6.1 summarizes it.

.. table:: Table 6.1. Power intent of ase_top

   ==================== ==================================================================
   Item                 Setting
   ==================== ==================================================================
   Supply ports         VDD, VDDS, VSS, all inputs
   Domains              PD_TOP (the top, on VDD), PD_SLICE (the eight slices, on VDDS)
   System states        RUN (VDDS on), SLEEP (VDDS off), VDD always on at 0.70 V
   Isolation            The RTL clamps at each slice output, AND to 0, active when the
                        clamp's ``pass`` net is 0, supplied from VDD
   Level shifters       None, because VDD and VDDS have the same voltage
   Power switch         None in the block
   Retention            None, because every set is empty after the slices wake
   ==================== ==================================================================

The clamps are AND gates in the RTL and are not inserted by a tool. Their
isolation enable is the sequencer's control ANDed with the inverse of
``scan_en``. OpenROAD reads only the subset of the UPF that it supports,
and the project's script checks the supply, state and state-table commands
for names only.

7 DMA bus
=========

A beat presented on ``dma_i_valid`` and ``dma_i_data`` at the west edge
leaves on ``dma_o_valid`` and ``dma_o_data`` at the east edge exactly three
``clk_dma`` cycles later, in every power state (bench, workload run). The
bus has no back-pressure, and ``dma_o_data`` holds its last value while
``dma_o_valid`` is 0. The three register stages stand at the west end, in
the middle and at the east end of the spine, about 355 um of route apart.
The feed-through is on VDD and keeps running with VDDS cut and through a
core reset. A DMA reset drops the beats in the feed-through and those
presented in the two edges after ``rst_dma_n`` rises.

8 Scan
======

The block has 38 scan chains on ``scan_in`` and ``scan_out``, with one
``scan_en`` for both clocks. Chains never mix clocks and hold no
synchronizer flop. Table 8.1 gives the chains after stitching (scan-01).
Slice ``s`` chain ``c`` is top chain ``4s + c``.

.. table:: Table 8.1. Scan chains of ase_top

   ============== ============ ======== ================ ================
   Chains         Clock        Count    Flops a chain    Inverted
   ============== ============ ======== ================ ================
   0 to 31        clk_core     32       916              no
   32 to 35       clk_core     4        807              yes
   36             clk_dma      1        769              yes
   37             clk_dma      1        770              no
   ============== ============ ======== ================ ================

Shift runs at 100 MHz on both clocks, so a full load takes 916 cycles, 9.2
us. Each chain inverts at every stage, and the last column gives the
polarity from ``scan_in`` to ``scan_out``. A capture cycle is a functional
cycle with ``scan_en`` at 0, timed by the ``func`` mode. The top's own
chains were stitched again in signoff-07, six chains of 4,767 flops in all
with the longest of 807, which agrees with Table 8.1 (signoff-07).

``scan_en`` must be held at 0 in functional use, and the ``func`` and
``sleep`` modes are timed only with it at 0. At 1 it opens the slice clamps
and every clock gate of the block (the slice gates, the response buffer
entry gates and the DMA stage gates), whatever the sequencer's state. While
``scan_en`` is 0 every ``scan_out`` is 0, and ``scan_in`` is not used, but
it must be driven.

``scan_en`` may change only while both clocks run at the 10 ns shift
period. No sign-off mode times a change of ``scan_en``, because every mode
holds it constant, and the flow times its setup at the shift period only.
The testbench fails every run other than scan_reset in which ``scan_en``
is not 0 at an edge of either clock.

On the finished top of signoff-16 the ``shift`` mode passes setup and hold
at SS and FF in the sign-off command, and the scan shift simulation
shifts all 38 chains of the finished netlists of both levels (signoff-16).

9 Power and IR drop
===================

Power and IR drop are measured at the peak workload, the testbench's
workload run, in which two operations enter every cycle on distinct
vertices while every slice rehashes and the DMA bus toggles. The run spans
3,619 ns (signoff-10). The figures are estimates. They rest on the SRAM
power estimates of 1.8 mW for each fakeram_256x128 and 1.1 mW for each
fakeram_256x64, and the SRAM timing on the kit's typical-only Liberty.
Table 9.1 gives the power at SS by supply on the finished top of
signoff-10. Its total is that run's sign-off power, and the VDDS figure is
the power of the eight slices in the same report, each counted at the
17.84 mW of the slice's own sign-off. The VDD figure is derived as their
difference, and the sign-off command's IR analysis of VDD reads the same
28.9 mW (signoff-10).

.. table:: Table 9.1. Power at the peak workload, SS, signoff-10

   ========== ================================== =========== ==================
   Net        Load                               Power       Current at 0.63 V
   ========== ================================== =========== ==================
   VDD        The top's own cells                28.9 mW     45.9 mA
   VDDS       Eight slices at 17.84 mW each,     142.7 mW    226.5 mA
              of which 10.2 mW is the SRAMs
   VSS        Return of both                     171.6 mW    272.4 mA
   ========== ================================== =========== ==================

The static drop must stay within 2.4% of the supply at this workload, of
which the top keeps 2.0% from the bumps and each slice 0.4% from its pins.
Table 9.2 gives the measured drops. The first grid was read by the
sign-off command on the routed top of signoff-03. The grid of ir-01 was
first analysed by the project's own static analysis of that routed top,
with the same cell power. The sign-off command then read it on the routed
top of top-16, which was finished without the routed ECO, and on the
finished top of signoff-10, built from empty.

.. table:: Table 9.2. Static IR drop at the peak workload

   ========== ======= =========== =========== =========== =========== =================================== =====================================
   Net        Limit   First grid  New grid    New grid    Finished    Worst place, new grid (ir-01)       Runs
                      (sign-off)  (ir-01)     (sign-off)  (sign-off)
   ========== ======= =========== =========== =========== =========== =================================== =====================================
   VDDS, top  2.0%    3.30%       1.20%       1.20%       1.20%       Slice 2, ``g_slice[2].u_slice``     signoff-03, ir-01, top-16, signoff-10
   VDD, top   2.0%    2.47%       1.37%       1.61%       1.72%       DMA stage 2, middle of the spine    signoff-03, ir-01, top-16, signoff-10
   VSS, top   2.0%    3.53%       1.54%       1.70%       1.59%       DMA input buffer at the west edge   signoff-03, ir-01, top-16, signoff-10
   Slice      0.4%    0.32%       --          --          0.32%       From its M6 pins, slice-13          signoff-02, signoff-10
   ========== ======= =========== =========== =========== =========== =================================== =====================================

With the first grid the top's drops were over the limit (signoff-03). Its
worst VDD and VSS points lay at the port buffers of the die edges. With
the grid of ir-01 every net of the top is within its 2.0%. On the finished
top of signoff-10 it reads VDD 1.72%, VDDS 1.20% and VSS 1.59%, with the
worst VDD and VSS points at output port buffers on the east edge, and the
slice reads 0.32% from its pins (signoff-10).

10 Open items
=============

Both levels are signed off. signoff-16 (commit a95f84b, tagged ``v1.1``),
a ``make signoff`` from an empty build, gave SIGNOFF PASS at both levels,
with setup (+10.2 ps) and hold (+4.7 ps at FF) in every mode at every
corner, no slew pin over 320 ps, the clock pin slew (48.1 ps at TT) and
the port register skew, LVS, DRC in the command's windows, power
(171.7 mW), static IR drop (VDD 1.59%, VDDS 1.20%, VSS 1.67%), the power
grid, routing, placement and the design, function and constraint checks.
Flat timing, the four-state benches and the scan shift pass on its final
netlists, and the whole build took 141 minutes (signoff-16). The release
run passes at both levels on the same build. The design
signed off before the mends of the design review is that of commit
f157c1c (signoff-11, tagged ``v1.0``). The following items are left,
each with its best figure and the run that measured it:

- DRC ran on 512 of the top's 2,556 windows and 48 of the slice's 238
  windows, and the other windows are unchecked (signoff-16).
- No ``clk_core`` arrival at the stream port registers of a finished top,
  and no arrival at TT or FF, is recorded (section 3.2).
- Hold repair at the top's clock tree stage inserts 2,961 hold cells
  (signoff-07), for which the plan made no allowance. The scan paths and
  the 512 DMA inputs need them against the block's late clock arrival
  (design specification, section 5.2).
- The top's global-route figures change with the thread count (top-15),
  setup +0.2 ps at 12 threads in signoff-11 against +1.7 ps at 8 threads
  on the same clock tree in top-22.
- Icarus 13 does not compile the RTL source itself, so the RTL four-state
  benches run on the Verilog that Yosys writes from it.
- The UPF is checked for names only. OpenROAD reads only the subset that
  it supports, and the project's script checks the supply, power-state
  and state-table commands by name (section 6.3).
- Slice mutants 104 and 90 are killed only by tests built for them.
  Mutant 104 needs an insert and a held pair in consecutive cycles, which
  the latency run asserts, and mutant 90 needs the update stream to fill
  every issue slot (mutant-02). These checks have not run on netlists.

The mutant of the sequencer's slice reset term is killed only by the
testbench's scan_reset run, which applies a core reset of one cycle with
``scan_en`` at 1 and runs on the RTL alone. The design's own bench runs do
not kill it, because no core reset of the minimum length shows it
(mutant-01).
