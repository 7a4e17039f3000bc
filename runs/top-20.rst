==================================================================
top-20: Far Clock Sinks, Stream Wire Repeaters, Routed Slew Pass
==================================================================

1 Run
=====

top-20 works on the databases of the closing run signoff-08 (commit
40a4a7d, runs/signoff-08.rst), whose top failed three items: 27 slew pins
at SS, one clock pin at 71.3 ps at TT, and the slice LEF comparison. Each
was traced on signoff-08's finished top, and each fix was run on
signoff-08's own earlier databases, outside ``make signoff``:

- the clock tree stage of commit fea2147 on signoff-08's top
  ``7_scan_chains.odb`` and slice views (4 threads);
- the global route stage of commit 9cc483e on the result, in three
  versions (8, 8 and 2 threads);
- a fresh global route of each result with a count of the slew at every
  pin on the routed estimate (2 to 4 threads), done on signoff-08's own
  global route database as well.

Two other ideas for the stream wires were tried at global route only and
dropped (section 4). No database of this trial was routed. The routed and
extracted figures of these fixes come from the closing run signoff-09.

2 Causes
========

Clock pin
---------

The TT clock-pin slew of 71.3 ps was at slice 0's ``resp_credit`` flop, a
top register beside the spine at x = 260.2 um. The tree builder had put it
on leaf buffer 13 at x = 338.2 um, 80.1 um away, whose other eight sinks
stood around x = 355 um. No other leaf of the top had a pin over 53 ps.
Table 2.1 gives the distance of every clock sink from its leaf buffer in
signoff-08's clock tree database.

.. table:: Table 2.1. Clock sinks by distance from their leaf buffer (signoff-08, clock tree stage)

   ============ =======
   Distance     Sinks
   ============ =======
   0 to 10 um   1,950
   10 to 20 um  928
   20 to 30 um  342
   30 to 40 um  22
   40 to 50 um  4
   50 to 60 um  1
   80 to 90 um  1
   ============ =======

Slice LEF
---------

The top's database held two masters named ``ase_slice``: the placement
abstract's (library ``ase_slice``, 10 obstructions), which no instance used
after the clock tree stage moved the slices onto the routed view, and the
routed view's (library ``ase_slice_routed``, 12 obstructions). The
sign-off command compared the slice's LEF with the first.

Stream wires
------------

The 27 pins were the far ends of 16 nets. In the finished DEF, 14 of them
run 145 to 158 um vertically on M3 or M5 in the 10 um channel between the
middle slice columns, and one of them makes a 25 um detour from a driver
at x = 384 um to reach that channel. The one net mostly on M7 over a slice
(190 um in all) still read 322.9 ps. Its extracted wire capacitance was
48.8 fF and its wire delay 105.8 ps behind a BUFx16f with 13.2 ps of output
slew, so the wire's own resistance sets the slew at the far end, and no
driver size can mend it::

   1   48.8   13.2   22.9  800.4 v wire11639/Y (BUFx16f_ASAP7_75t_SL)
              319.1  105.8  906.3 v output_pin6915866/A (BUFx4_ASAP7_75t_L)

.. table:: Table 2.2. Routed length by layer of the 16 nets with a slew pin over 320 ps (signoff-08, finished top)

   ======== ==========
   Layer    Length
   ======== ==========
   M2       293 um
   M3       1,759 um
   M4       192 um
   M5       591 um
   M6       68 um
   M7       121 um
   ======== ==========

The two DMA pins that the routed ECO had repaired were on one net: a
placement buffer (BUFx12f) at x = 224.6 um driving loads in stage 2 at
x = 353.5 um and stage 3 at x = 572.8 um. The first repair at global route
had passed it on placement estimates. A fresh global route read it at
441.0 ps, and extraction at 780.9 ps.

3 Fixes and figures
===================

Commit fea2147 moves every register more than 40 um from its leaf buffer
to the nearest leaf buffer of the same tree, after the tree is built. Load
cells stay. It moved two registers (slice 0's ``resp_credit`` from 83.2 um
to 16.7 um, slice 2's from 40.2 um to 15.8 um). The same stage now removes
the abstract's master and library before it saves, and the saved database
holds only ``ase_slice_routed``.

Commit 9cc483e puts a BUFx6f repeater on each stream wire whose ends are
more than 100 um apart, half way up the north slice row in the channel
nearest to its ends, and at the top runs the second repair pass of global
route always, with a slew repair on the routed estimate first.

The first version inserted the repeaters on routed estimates. Each
insertion then routed its nets again at once, and after 10 minutes on 219
insertions it was stopped. The second version inserted them on placement
estimates and read the routed estimate without routing the new nets, and
the resizer then crashed on them::

   [WARNING RSZ-0073] driver pin stream_repeater20114/Y not found in global routes
   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin

The committed version places the repeaters inside an incremental route,
legalizes them and routes their nets before it reads the routed estimate.
Table 3.1 gives the stage figures, and Table 3.2 the slew on a fresh global
route of each result.

.. table:: Table 3.1. Clock tree and global route on signoff-08's databases

   ==================================== ============ ============ ============
   Figure                               signoff-08   Repeaters    Repeaters and
                                                                  slew pass
   ==================================== ============ ============ ============
   Registers moved at the clock tree    none         2            2
   Clock tree setup, hold               +3.2, +8.4   +3.3, +8.4   +3.3, +8.4
   Stream wire repeaters                none         219          219
   Global route setup ``clk_core``      +0.3 ps      -3.0 ps      +1.6 ps
   Global route setup ``clk_dma``       +5.7 ps      +4.9 ps      +69.2 ps
   Global route hold                    +10.0 ps     +10.0 ps     +10.0 ps
   Overflow                             0            0            0
   Top cells                            25,528       25,684       25,695
   ==================================== ============ ============ ============

.. table:: Table 3.2. Top pins by slew on a fresh global route at SS, slice pins left out

   ==================================== ============ ============ ============
   Figure                               signoff-08   Repeaters    Repeaters and
                                                                  slew pass
   ==================================== ============ ============ ============
   Pins over 320 ps                     8            2            1
   Pins over 250 ps                     27           10           15
   Pins over 224 ps                     197          151          170
   Worst pin                            441.0 ps     505.1 ps     330.6 ps
   Worst stream wire load               383.7 ps     317.0 ps     282.1 ps
   ==================================== ============ ============ ============

In the middle column the worst pin is the DMA line of section 2, which the
slew pass repairs. Every repeater stood in the middle channel after
legalization. The fresh route is not the flow's own incremental route, so
the counts differ from what the stage itself saw.

4 Dropped
=========

Global route with ``-resistance_aware`` and 30% critical nets, on
signoff-08's clock tree database, put more stream wires over the repair
target on the routed estimate (53 over 224 ps against 32) and left
``output1619/A`` at 390.4 ps. A capacity cut of 90% on M2 to M6 in the
three north channels, to push the stream wires onto M7, had not converged
after 21 of 50 overflow passes when it was stopped. The north channels
hold 3,303 cells, whose pins need the lower layers there.

The routed ECO's incremental route walks the whole die even for a few
nets. A trial on signoff-08's routed database destroyed the wires of 30
nets and removed the guides of every other net before ``detailed_route``
(2 threads, beside signoff-09's detailed route). Only the 30 nets went
through track assignment, but the first pass still walked the die at the
rate of a full pass and read 611 violations at 40%, as the routed ECO of
signoff-08 had. It was stopped after 50 minutes and not taken up.

5 Not checked
=============

No database of this trial was routed or extracted, so the slew of the
repeated stream wires after extraction, and whether the routed ECO is left
anything to repair, wait for signoff-09. The slice views of this trial
are signoff-08's, without the pin limit of commit c781bfb.
