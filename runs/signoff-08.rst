==========================================
signoff-08: Closing Run on Commit 40a4a7d
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
40a4a7d with an empty build, started at 23:24:16 UTC. Its scripts add to
those of signoff-07 the fixed routed ECO (293a5d4), the BUFx16f stream wire
drivers at global route (33fb029) and the routed ECO's ``clk_dma`` trim
(40a4a7d). It has neither the slice view pin limits (c781bfb) nor the
joined flat timing (0036b92), which were committed while it ran. Beside it
ran, at 2 to 3 threads, the work of top-19 and, at the lowest scheduling
priority, a local CI run of commit 4ef95fd (passed in 1,166 s).

2 Slice
=======

The slice signed off a fifth time, with every figure of signoff-07
(setup +35.5 ps, hold +6.2 ps, 31,543 cells, 167 of them SLVT)::

   SIGNOFF PASS ase_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its views were ready at 00:39:59, 75.7 minutes after the start (72.1 in
signoff-07). The slice's detailed route took 1,890 s and its routed ECO
1,129 s at 12 threads. The release run of the slice,
``signoff run signoff/ase_slice.toml -j 3 --release`` on the same clone and
build, passed as well::

   SIGNOFF PASS ase_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top flow
==========

The top's placement and clock tree gave the figures of signoff-07 (clock
tree setup +3.2 ps, hold +8.4 ps, 25,022 cells). Global route sized 417
stream wire drivers to BUFx16f and needed one repair pass less on its
routed estimate than in signoff-07.

.. table:: Table 3.1. Top global route, signoff-07 against signoff-08

   ============================== ============ ============
   Figure                         signoff-07   signoff-08
   ============================== ============ ============
   Setup before pass 2            -38.1 ps     -7.6 ps
   Setup before pass 3            -7.1 ps      +0.3 ps
   Setup at the end               +1.4 ps      +0.3 ps
   Hold at the end                10.0 ps      10.0 ps
   Overflow                       0            0
   Cells                          25,578       25,528
   Stage time                     1,157 s      827 s
   ============================== ============ ============

Detailed routing ended with no violation after 7,028 s at 12 threads
(6,035 s in signoff-07, which had less beside it), and the top was routed
at 02:57, 3 hours 33 minutes after the start.

The routed ECO found 49 slew pins at SS, worst 780.9 ps at
``u_dma_stage3/place15602/A`` as in signoff-07, setup -12.4 ps and hold
-1.0 ps. The ``clk_dma`` trim made 11 swaps and left every group within
17.1 ps of the clock's mean::

   flow: 10_eco clk_dma groups before trim: dmau_dma_stage3_out_valid_SDFF_PP0_ +57.0, ...
   flow: 10_eco clk_dma trim swaps 11 (L>SL 11)
   flow: 10_eco clk_dma groups after trim: dmau_dma_stage3_out_valid_SDFF_PP0_ +17.1, ...

.. table:: Table 3.2. Routed ECO of the top, signoff-08

   ============================== ============ ============ ============
   Figure                         Before       After swaps  After ECO
   ============================== ============ ============ ============
   Slew pins over 320 ps at SS    49           28           27
   Worst slew at SS               780.9 ps     780.9 ps     422.5 ps
   Setup at SS                    -12.4 ps     +10.9 ps     +10.5 ps
   Hold                           -1.0 ps      +6.4 ps      +6.8 ps
   Cells swapped or added                      11 trim,     18 added,
                                               9 hold,      7 resized,
                                               30 slew,     47 nets
                                               12 setup     routed
   ============================== ============ ============ ============

The resizer fixed the DMA stage 3 pin (780.9 ps) among others, and an
incremental route of 47 nets took the ECO to 3,824 s. The 27 pins left
over 320 ps at SS are the far ends of stream wires between the stream pin
buffers and the spine, worst 422.5 ps at ``output1619/A``, and their
drivers are the BUFx16f of global route. The record does not yet say why
the resizer left these nets. In signoff-07's top, whose stream wires had
the smaller drivers, the ECO's resizer left one pin (334.7 ps, 50 buffers
on 57 nets), so the larger drivers made this figure worse. The finish
stage took 1,005 s. The top ended with 25,546 cells, 86 of them SLVT
(0.3%), setup +11.0 ps at SS and hold +6.8 ps by the flow's own
extraction, and its GDS was written at 04:17:55, 4 hours 54 minutes
after the start.

.. table:: Table 3.3. Top stages of signoff-08

   ======================== ========== ========== ===========
   Stage                    Threads    Wall time  signoff-07
   ======================== ========== ========== ===========
   Synthesis                3          52 s       --
   Power grid               3          518 s      --
   Placement                3          755 s      --
   Clock tree               12         320 s      325 s
   Global route             12         827 s      1,157 s
   Detailed route           12         7,028 s    6,035 s
   Routed ECO               12         3,824 s    --
   Finish and GDS           12         1,053 s    --
   ======================== ========== ========== ===========

4 Project checks
================

Every project check that had ended by 05:00 passed on the final
databases: the scan shift through all 38 chains of the top (1,896 cycles,
the first on a top finished by ``make signoff``) and of the slice, the
four-state reset run (``op_ready`` rose 279 cycles after the core reset)
and the power cycle (1,182 DMA beats, no unknown in any top register or
output), the SLVT share (0.3% top, 0.5% slice), the outline and channels,
the committed bump feed points and the UPF read.

Flat timing with the joined crossing nets of commit 0036b92 ran outside
``make signoff`` on this run's finished levels (the finished databases'
own netlists and SPEF, 3 threads, 04:18 to 04:50). Setup and hold pass in
every mode at SS and FF, and slew fails in every mode, because the slice
views of this commit have no pin limit (top-19). This run's own flat step
has the scripts of commit 40a4a7d, which leave out the wire of every
crossing net, and runs after the top's sign-off.

.. table:: Table 4.1. Flat timing of signoff-08's finished levels, joined crossing nets

   ============ ============== ==============================================
   Mode         Check          Worst
   ============ ============== ==============================================
   func, SS     setup, hold    +12.7 ps, +12.6 ps
   func, FF     hold           +6.2 ps
   sleep, SS    setup, hold    +12.7 ps, +12.6 ps
   sleep, FF    hold           +6.8 ps
   shift, SS    setup, hold    +243.8 ps, +12.6 ps
   shift, FF    hold           +6.2 ps
   every mode   slew, SS       506 pins over 320 ps, worst 940.9 ps
   every mode   slew, FF       372 pins over 320 ps, worst 886.7 ps
   ============ ============== ==============================================

The worst slew pin is ``g_slice[4].u_slice/hold5155/A``, the first cell
behind a slice input pin.

5 Hand-off views
================

``make handoff`` ran on this run's build after the top's GDS (2 threads,
04:27 to 04:46, 13 minutes of stages). It wrote for each level the GDS,
LEF, Liberty at SS, TT and FF, the netlist, the SPEF and the SDC of each
mode, with a SHA256SUMS file. The slice's files are those that the top
was built on. Its views carry no input pin limit, since this run's commit
precedes c781bfb. None of these files is committed.

.. table:: Table 5.1. Hand-off views of signoff-08

   ========== ============================================ ==========================
   Level      Files                                        Modes of the SDC
   ========== ============================================ ==========================
   ase_slice  .gds, .lef, _slow/_typical/_fast.lib, .v,     func, shift
              .spef
   ase_top    .gds, .lef, _slow/_typical/_fast.lib, .v,     func, sleep, shift
              .spef
   ========== ============================================ ==========================


6 Pictures
==========

``runs/ase_top_routed.png`` and ``runs/ase_top_spine.png`` are drawn from
this run's finished top by ``flow/layout_image.py``.

7 Top sign-off
==============

The top's sign-off run (``signoff run signoff/ase_top.toml -j 10
--record``) started at 04:17:55. Setup and hold passed in every mode at
every corner, on the first top that ``make signoff`` finished from an
empty build, and so did LVS, DRC in the command's 512 of 2,556 windows,
power, the power grid, placement, corners, parasitics, crossings and the
constraint and design checks::

   PASS  slack        35 of 35 items passed, 2049 s
   PASS  lvs          7 of 7 items passed, 2962 s
   PASS  drc          3 of 3 items passed, 3622 s
   OPEN  electrical   8 of 15 items passed, 2048 s
   FAIL  macros       6 of 7 items passed, 3826 s
         fail lef/ase_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on M1 and 7 more
   FAIL  clocks       17 of 19 items passed, 4877 s
         fail slew/func/TT: 71.258 ps (at most 60), g_slice[0].u_response_buffer/resp_credit$_SDFF_PP0_/CLK; 1 of 4775 pins over
         fail pending/port_skew/*: nothing fails under the pending row ase_top:clocks:port_skew/*: remove the row

The ``clk_dma`` port register skew passed at every corner, so the trim of
40a4a7d works in a build from empty, and its pending row, which this
commit still held, failed as stale. It is now removed.

Electrical is open under its pending row: 27 slew pins at SS and 24 at TT
and FF (section 3).

The macros failure comes from the slice master. The top is placed on the
slice's placement abstract and moved onto the routed view's master at the
clock tree stage, which is read under a library of its own. The finished
database therefore holds two masters named ``ase_slice``: the abstract's
(library ``ase_slice``, 10 obstructions), which no instance uses, and the
routed view's (library ``ase_slice_routed``, 12 obstructions), which all
eight slices use. The 12 differences match the routed view's
obstructions, so the check was read as comparing the unused master. The
fix, dropping the abstract's master after the move or placing on the
routed view, has not been made.

One clock pin was over the 60 ps limit at TT, the ``resp_credit`` flop of
slice 0's response buffer at 71.3 ps, where the worst clock pin of
signoff-07's finished top read 55.0 ps (top-19). Its cause has not been
looked into.

8 IR drop and the end of the run
================================

Static IR drop passed 5,944 s into the top's sign-off (05:57): VDD
1.70%, VDDS 1.20% and VSS 1.66% against 2.0%, with the bump feed points as
the ideal supplies::

   PASS  ir           3 of 3 items passed, 5944 s

The routing, level and goal checks passed, and the run ended at 06:04:22
in SIGNOFF FAIL. Its record check failed only on the stale pending row of
the record, since the run wrote the top's 19 figures to
``runs/signoff.csv`` (setup slack +12.7 ps, hold +6.8 ps, 171.3 mW)::

   PASS  routing      6 of 6 items passed, 6367 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row ase_top:record: remove the row
   SIGNOFF FAIL ase_top (not signed off): 26 passed; failed: macros, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Both stale rows are now removed. The top's sign-off took 6,387 s at 10
jobs, and it ended 6 hours 40 minutes after the build's start, so the 6
hours are not met. The run's own flat step, with the scripts of this
commit, started then and was stopped at the session's end, so
``make signoff`` gave no summary line.
