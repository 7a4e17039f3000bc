==================================================================
top-19: DMA Clock Trim, Joined Flat Parasitics, Slice Pin Slew
==================================================================

1 Run
=====

top-19 works on the finished top of signoff-07, which was routed from an
empty build on commit 0c9f796 and finished with the routed ECO of commit
293a5d4 (runs/signoff-07.rst), and on that run's slice. Four things were
run on it, each outside ``make signoff``:

- the routed ECO's new ``clk_dma`` trim of commit 40a4a7d, on the finished
  database, followed by ``signoff run signoff/ase_top.toml --only clocks``
  (3 cores);
- flat timing with the scripts of commit 0036b92 on the sign-off netlists
  and parasitics of both levels (3 threads);
- a count of the slew at every slice input pin, on the finished top and on
  its global route;
- a trial of the top's placement, clock tree and global route with the
  slice views of commit c781bfb (3 threads), from signoff-07's top
  ``4_scan.odb`` and its slice views with the pin limit added.

2 DMA clock groups
==================

The sign-off command failed the finished top's clock check on one
``clk_dma`` port register, stage 3's valid flop, 54.8 ps after the mean of
the clock's sinks against 50 ps. Global route had balanced the DMA groups
on its own estimate (every group within 25 ps of its target), and the
extraction of the finished top does not follow that estimate for these
long lines. By the flow's own timer at SS, stage 3's clock gate group
stood 30.8 ps after the mean and its valid flop 54.0 ps, while stage 1
stood 18.8 ps before it.

Commit 40a4a7d trims each ``clk_dma`` group in the routed ECO to 20 ps of
the mean, by threshold-voltage swaps on the buffers of the group's own
line, which keep every wire. On the finished top it made 10 LVT to SLVT
swaps in about a second. Worst setup (+14.9 ps) and hold (+0.4 ps) did
not move. These two figures are those of the trim's own session, which
read the finish stage's SPEF once after the flow's constraints (in which
``scan_en`` is free). They are not the routed ECO's figures of signoff-07
(+4.8 and +6.8 ps), which were read on the ECO's own extraction. The
sign-off command then passed every clock item at every corner. Its one
failure is the pending row, which is now stale::

   FAIL  clocks       18 of 19 items passed, 2893 s
           fail pending/port_skew/*: nothing fails under the pending row ase_top:clocks:port_skew/*: remove the row

.. table:: Table 2.1. Clock figures of signoff-07's finished top

   ==================================== ============ ============
   Figure                               Before trim  After trim
   ==================================== ============ ============
   Port register skew, worst            54.8 ps      32.7 ps
   Clock items failed                   2 of 18      none
   Clock skew                           not kept     61.8 ps
   Clock-pin slew at TT                 passes       55.0 ps
   Stage 3 valid flop from the mean     +54.0 ps     +14.1 ps
   Stage 3 clock gate group             +30.8 ps     +13.0 ps
   Stage 1 clock gate group             -18.8 ps     -9.9 ps
   ==================================== ============ ============

The group figures are the flow's own, at SS, and the first four rows are
the command's. Table 2.2 gives every ``clk_dma`` group from the trim's
log::

   flow: 10_eco clk_dma trim swaps 10 (L>SL 10)

.. table:: Table 2.2. clk_dma groups of signoff-07's finished top at SS, from the mean of the clock's sinks

   ============================  =======  =============  ============
   Group                         Sinks    Before trim    After trim
   ============================  =======  =============  ============
   Stage 1 clock gate            512      -18.8 ps       -9.9 ps
   Stage 1 valid flop            1        -18.5 ps       -9.6 ps
   Stage 2 clock gate            512      -12.1 ps       -3.2 ps
   Stage 2 valid flop            1        +6.3 ps        +15.3 ps
   Stage 3 clock gate            512      +30.8 ps       +13.0 ps
   Stage 3 valid flop            1        +54.0 ps       +14.1 ps
   Reset synchronizer, stage 1   1        +4.5 ps        +13.4 ps
   Reset synchronizer, stage 2   1        +4.2 ps        +13.2 ps
   ============================  =======  =============  ============

The two items that failed before the trim were the port
skew of ``func`` and ``sleep`` at SS. The pending row stays until a run from an empty build shows
the same. The closing run signoff-08 runs commit 40a4a7d, whose pending
file still holds the row.

3 Flat timing
=============

Flat timing of signoff-07's netlists missed hold at FF in ``func`` and
``shift`` by -20.6 ps, from ``scan_in[19]`` into the first flop of a slice
chain, where the top's own sign-off read +203 ps for the same pin. The
top's timer puts 228.5 ps of wire between the top's buffer and the slice
pin, with a slew of 762 ps::

     1   53.6    7.2   13.5  343.1 v wire5524/Y (BUFx12f_ASAP7_75t_R)
                762.0  228.5  571.7 v g_slice[4].u_slice/scan_in[3] (ase_slice)

The flat run had none of it. Each level's SPEF ends at the slice's pins, so
a net that crosses the boundary came in two halves that the timer could
not join, and the loads inside the slice saw the driver with no wire.
The annotation report listed these drivers as partly annotated, and the
script counted them without judging. Commit 0036b92 joins the two halves
of each of the 804 crossing nets into one SPEF net (``scripts/spef_join.py``),
reads it after both levels' files, and fails on any driver still partly
annotated. It also reports slew.

.. table:: Table 3.1. Flat timing of signoff-07's finished levels

   ============ ============== ================= =================
   Mode         Check          Halves apart      Joined (0036b92)
   ============ ============== ================= =================
   func, SS     setup          +7.2 ps           +7.2 ps
   func, SS     hold           +2.4 ps           +2.4 ps
   func, FF     hold           -20.6 ps          +6.2 ps
   sleep, SS    setup, hold    +7.2, +2.4 ps     +7.2, +2.4 ps
   sleep, FF    hold           +6.8 ps           +6.8 ps
   shift, SS    setup, hold    +239.3, +2.4 ps   +239.3, +2.4 ps
   shift, FF    hold           -20.6 ps          +6.2 ps
   every mode   slew, SS       not reported      475 pins over
   every mode   slew, FF       not reported      339 pins over
   ============ ============== ================= =================

In shift mode at FF the joined run reads hold +6.2 ps, and slew fails on
the same 339 pins as in the other modes.

The annotation check was run once on a bad input, a joined SPEF that held
only the first of the 804 nets, and failed as it should::

   flat: func SS 803 drivers partly annotated
   flat: FAIL func SS 803 drivers are partly annotated, see .../annotation.rpt

Commit d8c0fa6 then reads the finished databases' own netlists and SPEF
in place of the sign-off command's copies, which hold the same netlist and
the same parasitics (the SPEF differs only in its divider). From those
files func at SS gave the same figures (setup +7.2 ps, hold +2.4 ps, 475
slew pins, no driver partly annotated). The other modes were not run that
way. The step then runs beside the top's sign-off.

4 Slew at the slice pins
========================

The slew report of the joined run fails on 475 pins at SS, worst
903.4 ps at ``g_slice[7].u_slice/hold5105/A``, the first cell behind a
dispatch pin. On the finished top, 474 of the 1,016 slice input pins were
over 320 ps at SS, worst 903.2 ps at ``g_slice[7].u_slice/disp_lane0[0]``,
and 454 already at its global route. Neither sign-off
saw them. The slice's timing views, written by ``write_timing_model``,
carry no ``max_transition`` on their pins, so the top's repair and its
electrical check had no limit there, and the slice's own constraints
drive each input with a BUFx2. The view's setup and hold checks at a pin
are scalar, so they also take no account of the slew.

Commit c781bfb adds the kit's 320 ps limit to every input pin of each view
that the flow writes (placement abstract, routed views, hand-off views).
In the trial, global route repaired the slice pins with the rest.

.. table:: Table 4.1. Top global route, signoff-07 against the trial with view pin limits

   ================================== ============ ============
   Figure                             signoff-07   top-19
   ================================== ============ ============
   Slice input pins over 320 ps, SS   454          0
   Worst slice input pin slew, SS     1,013.8 ps   223.5 ps
   Setup at SS (clk_core, clk_dma)    1.4, 5.7 ps  1.8, 20.2 ps
   Hold                               10.0 ps      10.0 ps
   Overflow                           0            0
   Cells                              25,578       26,298
   Cell area                          3,953.0 um2  4,070.0 um2
   Stage time at global route         1,157 s      957 s
   ================================== ============ ============

The pin slews are read on global route's estimate, which reads up to 1.7
times low on long wires (specification 6.7), so the routed ECO will see
more. The trial's stages ran at 3 threads, the signoff-07 figures at 12.

5 Not run
=========

The trial was not routed. The joined flat timing has not run on a top
built with view pin limits, and no run from an empty build has the
commits of this record. The closing run signoff-08 runs commit 40a4a7d,
which has the DMA clock trim but neither the view limits nor the joined
flat timing.
