===================================================
top-17: Pin Buffers, Channel Wires and Clock Lines
===================================================

1 Run
=====

top-17 is a trial of the top's placement, clock tree and global route on
the inputs of top-16 (the signoff-04 top from its scan insertion, with the
routed slice views of signoff-04), with the scripts of commit 4127920 and
810d32b. It stopped at global route. Stages 5 to 8 ran at 12 threads,
global route at 7 threads (variants A and B side by side) and at 2 threads
(variant C). Its clock tree also tried one shared delay line in front of
both stream port trees, which was not kept (section 4).

2 Causes found on top-16
========================

Setup at SS missed by 43.9 ps from ``op_data[53]`` through an HB4xp67
hold cell (``hold19886``, 83.3 ps at SS) into the lane decode. The cell
stood on the pin's own net, because the pin had no buffer. Setup repair at
placement had removed the pin buffers of some operation inputs, and the
pin of ``op_data[55]`` then drove 150 um of channel wire to a repeater in
the spine. A read of the top-16 databases showed it at every stage::

   7_scan_chains.odb  bterm op_data[55] (323.3, 355.0) -> wire12057/A (323.8, 205.5) BUFx6f
   8_cts.odb          op_data[53] -> hold19886 HB4xp67 -> wire12058 -> lane decode

Of the 128 pins over the slew limit at SS, the worst lie on the stream
wires in the channel between the middle slice columns: the inputs of the
lane decode, of the response output buffers and of wire repeaters. Their
resistance after extraction matches the platform's per-layer figure
(net765, 156 um of M3: 5.55 kohm extracted, 5.7 kohm estimated), but their
capacitance does not. Table 2.1 compares the global-route estimate on the
routed database with the sign-off SPEF at SS.

.. table:: Table 2.1. Wire capacitance, extracted against the estimate (top-16)

   ==================================== ============ ============ ==========
   Net                                  Estimated    Extracted    Wire ratio
                                        wire         net
   ==================================== ============ ============ ==========
   net714 (operation input)             24.5 fF      42.9 fF      1.74
   net15194 (response output)           31.5 fF      52.2 fF      1.64
   net15207 (response output)           32.7 fF      48.7 fF      1.48
   145 of the 150 largest nets, median                            0.90
   61 of 150 random nets, median                                  0.73
   ==================================== ============ ============ ==========

The slews follow (``wire12057/A`` 284.4 ps on the global-route estimate,
467.7 ps in sign-off).

3 Fixes
=======

Commit 4127920 sets the top's port nets dont-touch once their buffers
stand at the pins (scan ports excluded, since the chains are stitched to
them later), and the top's global-route ``repair_design`` uses a 30% slew
margin (the slice keeps 10%). Commit 810d32b locks the top's clock cells
from the clock balance of global route to the end of its incremental
route (section 5).

4 Results
=========

Table 4.1 compares the stages with top-16. In top-17 the placement kept
1,547 port nets, and no stream input had a hold cell in its buffer tree
after the clock tree stage (top-16: ``op_data[53]``).

.. table:: Table 4.1. top-16 against top-17

   ===================================== ============ ============ ============
   Figure                                top-16       top-17 A     top-17 C
   ===================================== ============ ============ ============
   Global route threads                  4            7            2
   Hold cells in stream input trees      1            0            0
   Clock tree setup, ``clk_core``        +8.0 ps      +3.5 ps      +3.5 ps
   Clock tree hold                       +8.5 ps      +8.5 ps      +8.5 ps
   Slew repairs at global route                       434 buffers  434 buffers
   Global route setup, ``clk_core``      -12.4 ps     -17.3 ps     -29.6 ps
   Global route setup, ``clk_dma``       +2.5 ps      +19.8 ps     -6.0 ps
   Global route hold                     -3.3 ps      -1.0 ps      +9.8 ps
   Slices 0 and 4 after global route     640.8 ps     716.8 ps     645.8 ps
   Top cells after global route          25,263       25,565       25,562
   ===================================== ============ ============ ============

Variants A and C share the clock tree stage, so their clock tree figures
are one run.

The worst paths at the global route of variant A are register paths from
``u_ingress/lane_pending[0]`` into the local queue entries and from the
response buffers' read selects into the merge (-17.3 to -9.6 ps). No
operation input path is among the ten worst.

The shared delay line in front of both port trees (clock tree of variant
A) was meant to share the latency that the budgets count from with the
capture registers. The budgets count from the register nearest the mean
of every ``clk_core`` register, which in variant A was a response buffer
entry, and OpenSTA credits no common path between an input delay's
reference pin and the capture clock. The line gained nothing and was
dropped. The op inputs' capture registers stand 20 ps after the output
registers as before.

5 Clock line rerouted
=====================

In variant A slices 0 and 4 came out 70 ps late after the repairs
(716.8 ps against a target of 639.1 ps). Their column line buffer
``clkbuf_column_0_2`` had moved by two rows in legalization, and the
incremental route took its net onto M2 and M3, below the clock layers::

   top-16   clkbuf_column_0_2_net  guides M4 131 um, M5 28 um
   top-17 A clkbuf_column_0_2_net  guides M2 75 um, M3 22 um, M4 25 um, M5 6 um, M6 33 um

Variant C ran the global route again on variant A's clock tree with the
clock cells locked (941 cells). Every slice then stood between 626.0 and
647.2 ps after the repairs, within 13 ps of the target. Its worst path is
the known one from slice 0's response buffer read select into the merge
(-29.6 ps, also the worst of signoff-04 at global route), and its global
route ran at 2 threads, so its setup figures are not comparable with A's
(global route depends on the thread count, top-15).

6 Not run
=========

Variant B (M2 and M3 kept at 60% and 40% for short connections) still had
overflow after 17 of 50 extra iterations and was stopped. No variant was
routed in detail, so the effect of the fixes on routed setup and slew is
left to the closing run.
