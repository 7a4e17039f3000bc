======================================================================
fourstate-02: Four-State Benches on the Final Netlists and Flat Timing
======================================================================

1 Run
=====

Both parts were run on the data of signoff-03: the final netlists written
from ``11_finish.odb`` of top-11 and slice-13, and the netlists and SPEF
files of the two sign-off run folders. The four-state targets were run
once more with the finished slice of slice-14 in place of slice-13. The
targets were pointed at copies of the databases and at the sign-off run
folders, at one thread::

   make fourstate-netlist-reset THREADS=1 FOURSTATE_FLOW=<copy of the signoff-03 databases>
   make fourstate-netlist-power THREADS=1 FOURSTATE_FLOW=<copy of the signoff-03 databases>
   make fourstate-netlist-reset THREADS=1 FOURSTATE_FLOW=<top-11 and slice-14 databases>
   make fourstate-netlist-power THREADS=1 FOURSTATE_FLOW=<top-11 and slice-14 databases>
   make flat-timing CHECKS_THREADS=1 SLICE_SIGNOFF=<signoff-03 slice run> TOP_SIGNOFF=<signoff-03 top run>

The diagnosis runs of section 2.1 used the same netlists without their
filler and tap cells, which carry no logic, to shorten compilation.

2 Four-State Benches
====================

2.1 Cause
---------

The reset bench on the final netlists received the answer to tag 1 in
three consecutive cycles, and the power bench saw repeated and garbled
answers from 375 ns on and never saw ``pm_ready_off``::

   fourstate: ERROR at 372.500 ns: answer 00000000000000010000000500010001, tag 2 status 4 expected
   fourstate: ERROR at 375.000 ns: answer 00000000000000010000000500010001, tag 3 status 8 expected
   fourstate: FAIL, pm_ready_off did not rise within 500 cycles

No reset or unknown-value fault was found. Before they failed, the reset
bench reported no unknown output and the power bench no unknown register
or output. The cause is a race of the zero-delay simulation through the clock
trees. The cell models have no delays, so each buffer of a clock tree only
adds a delta cycle. A register on a short branch changes its output
before a register on a longer branch samples its input in the same time
step, and data then passes two registers in one clock cycle.

The reset bench was run twice, once with the kit's models and once with a
10 ps clock-to-output delay on every flop, with the nets of the top and of
slice 0 dumped from 0 to 120 ns and those of all eight slices from 330 to
390 ns. The two runs were compared at each falling edge of
``clk_core``. Up to 120 ns nothing differed. The first difference was at
355.000 ns, in ``u_dispatch/ready_q[1]``, ``[3]``, ``[5]``, ``[6]`` and
``[7]``. The input cone of ``ready_q[5]`` holds the slice output
``ctl_ready`` of slice 5, the isolation register of the power sequencer
and the core reset synchronizer. The clock depths of the two ends are
given in the following table.

.. table:: Table 2.1. Clock depth of the first racing path

   ===================================== ====================================== ======
   Register                              Clock path from clk_core               Cells
   ===================================== ====================================== ======
   slice 5 ``ctl_ready$_SDFF_PN0_``      8 top buffers, slice clock gate,       14
                                         5 slice buffers
   ``u_dispatch/ready_q[5]$_SDFF_PP0_``  27 top buffers, most of them delay     27
                                         buffers of the register group
   ===================================== ====================================== ======

In the zero-delay run the slice's ``ctl_ready`` changes several delta
cycles before ``ready_q[5]`` samples it, so the dispatcher took the
slice's ready one cycle early. The response buffer entries, whose clocks
are also about 30 cells deep, sample the slices' response outputs in the
same way. The repeated answers appeared 14 cycles after the first
difference.

2.2 Fix
-------

``cell_models.sh`` now gives each flop and latch model a clock-to-output
delay of 10 ps (``buf #0.01`` on the output, in the kit's 1 ns time unit).
Every register then samples its input before any register output moves,
whatever its clock depth. The clock gates keep zero delay, so that gated
clocks stay in the same time step as the ungated branches. The script
fails if the number of delayed outputs differs from the number of flop
and latch models (69, 23 in each of the three flavours). The SRAM models
need no delay, because their read data changes in the nonblocking update
region, after the clock edge has passed through every tree in that time
step. The design was not changed.

2.3 Results
-----------

The results before and after the fix are given in the following table.
The top is top-11 in every row, and the run times are those of the
delayed models.

.. table:: Table 2.2. Four-state benches on the final netlists

   ================= ================================ ================================ ========
   Bench and slice   Zero-delay models                10 ps clock-to-output            Run time
   ================= ================================ ================================ ========
   Reset, slice-13   2 wrong answers (tags 2 and 3)   pass, op_ready after 279 cycles  266 s
   Power, slice-13   wrong answers from 375 ns (20    pass                             407 s
                     reported), no ``pm_ready_off``
   Reset, slice-14   not run                          pass, op_ready after 279 cycles  264 s
   Power, slice-14   not run                          pass                             454 s
   ================= ================================ ================================ ========

The power run on the final netlists printed::

   fourstate: 8 slices, 6 slice outputs, 6 slice registers, 3664 slice flop cells, 6 slice memories, 0 top registers, 4775 top flop cells, 0 top memories
   fourstate: pm_ready_off rose 11 cycles after the last beat
   fourstate: every slice clocked at least 17 times in reset during the wake
   fourstate: 13200 of 29360 slice registers still unknown after the wake
   fourstate: 1182 DMA beats checked, 762 of them offered in every cycle of the power cycle
   fourstate: errors by check: top registers 0, top outputs 0, DMA 0, slice state 0, traffic 0

All 29,360 slice registers and every slice output were unknown while VDDS
was off, no top register or output was unknown from the end of the first
traffic, and no DMA beat was lost. The run with slice-14 printed the same
lines.

2.4 Bad input
-------------

Both targets were run on a copy of the final top netlist in which the
``rst_n`` pin of ``g_slice[5].u_slice`` was left unconnected, with the
delayed models. The outcomes are given in the following table.

.. table:: Table 2.3. Final netlist with the reset of slice 5 cut

   ======= ================================================== ========== ======
   Bench   First error                                        Run time   Result
   ======= ================================================== ========== ======
   Reset   unknown ``rsp_valid`` at 35.635 ns, then no        902 s      fail
           ``op_ready`` within 2,000 cycles
   Power   unknown ``rsp_valid`` at 35.635 ns, then no        899 s      fail
           ``op_ready`` within 2,000 cycles
   ======= ================================================== ========== ======

The reset bench printed::

   fourstate: ERROR at 35.635 ns: unknown core output: op_ready 0 rsp_valid x pm_ready_off 0 scan_out 00000000000000000000000000000000000000
   fourstate: ERROR at 356.885 ns: unknown core output: op_ready x rsp_valid x pm_ready_off 0 scan_out 00000000000000000000000000000000000000
   fourstate: ERROR at 2508.750 ns: op_ready did not rise within 2000 cycles of the reset
   fourstate: FAIL, 3 errors

The first run with slice-14, through a broken link to the top's database,
stopped at once in both targets with
``fourstate: .../top/11_finish.odb is missing``.

3 Flat Timing
=============

3.1 Cause
---------

The flat run and the top's sign-off disagreed for two reasons, neither of
which is a port budget. The budgets (100 ps for the scan ports, 500 ps and
560 ps for the streams, 450 ps for DMA) are in the SDC files, and the
sign-off configuration only checks them.

The first reason is the reference register. Each SDC takes its port
delays from ``at_mean_arrival``, which picks the register whose clock
arrival is nearest the mean over the design's registers. The top's
sign-off times each slice as a macro, so the mean is taken over the top's
4,775 registers and the reference is a response buffer entry
(``g_slice[7].u_response_buffer/g_entry[0].value[4]`` at SS). In the flat
run the 29,312 slice registers joined the mean and the reference moved to
a slice register, ``g_slice[6].u_slice/u_ingress/entry[1][45]``, whose
clock arrives at 538.6 ps instead of 779.3 ps. Every input then arrived
240.7 ps early, which gave the hold miss from ``scan_in[32]`` into
an entry::

                           0.0  538.6 v input external delay
                  103.4   30.6  661.4 v g_slice[4].u_response_buffer/g_entry[0].value[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                               -114.1   slack (VIOLATED)

The same early inputs hid the top's own setup miss on ``op_data[189]``
(-40.6 ps), so the flat run reported -32.5 ps on an internal path.

The second reason is the clock gates in shift mode. Shift mode holds SE
of every ICG at 1, and with the kit's SEQ views OpenSTA then finds no path
into a register behind a clock gate. On the top with the slice views,
``report_checks -to`` the D pin of an entry gave "No paths found" with the
kit's views and a path once the first CLK to GCLK fall arc of the ICGs had
lost its ``when`` condition. The flat shift run therefore timed neither the
entries nor any slice register, and passed. The top's sign-off, whose SEQ
views lack that condition, reported -24.1 ps at SS there.

3.2 Fix
-------

``flat_timing.tcl`` now disables the cells on each slice's clock input
while the SDC files are read, so that the slices' registers get no clock
arrival and ``at_mean_arrival`` chooses among the top's registers, as in
the top's sign-off. The cells are enabled again afterwards, except where
the SDC disabled them itself (sleep mode). Each run prints the reference
it used::

   flat: func SS reference clk_core g_slice[7].u_response_buffer/g_entry[0].value[4]$_DFF_P_/CLK
   flat: func SS reference clk_dma u_dma_stage1/out_data[388]$_DFF_P_/CLK

These are the registers of the top's own sign-off in every mode and
corner of signoff-03. ``flat_timing.sh`` writes run-time copies of the six
SEQ views without the ICG fall condition, checks that exactly one line per
ICG cell changed, and the Tcl reads them. The copies are identical to the
views that the top's sign-off read.

Inside the slices, the slice's own SDC files set the same clock
uncertainty and derates as the top's, and the 10% SRAM derate that the
flat run adds. Their port delays do not apply, because the slice ports are
inner pins whose paths are timed in full.

3.3 Results
-----------

The flat figures before and after the fix are given in the following
table, with the top's own sign-off for comparison. Slack is in ps.

.. table:: Table 3.1. Flat timing on the signoff-03 data

   ====== ====== ====== ============== ============== ===================
   Mode   Corner Check  Flat before    Flat after     Top's sign-off
   ====== ====== ====== ============== ============== ===================
   func   SS     setup  -32.5          -40.6          -40.6
   func   SS     hold   -114.1         -84.9          -24.7
   func   FF     hold   -65.7          -65.7          -21.5
   sleep  SS     setup  -32.5          -40.6          -40.6
   sleep  SS     hold   +18.5          +18.5          +18.5
   sleep  FF     hold   +3.5           +3.5           +3.5
   shift  SS     setup  +8717.5        +21.6          +21.6
   shift  SS     hold   +26.3          -84.3          -24.1
   shift  FF     hold   +7.1           -65.2          -21.0
   ====== ====== ====== ============== ============== ===================

Setup now agrees with the top's sign-off in every mode, as does sleep
mode, where the slices are switched off. The worst setup path is the
top's own, from ``op_data[189]`` to ``u_dispatch/grant1_q[7]``, and in
shift mode the bounded path from ``pm_power_good`` to its synchronizer.
The 20 worst hold misses of each run start at slice output registers
(``resp_data``, ``resp_valid`` and ``ctl_ready``) and end in the response
buffer of the slot or in ``u_dispatch/ready_q``, for example at SS::

                   15.3    0.2  529.3 ^ g_slice[0].u_slice/resp_data[4]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                  108.6   24.6  702.3 v g_slice[0].u_response_buffer/g_entry[3].value[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -84.9   slack (VIOLATED)

The top's sign-off has the same endpoints at -24.7 ps. The difference of
60 ps is in the launch, and is taken up in section 4.

3.4 Bad input
-------------

Sleep mode passes on the signoff-03 data, so it was used to see the check
fail. The check was run on a copy of the top's netlist in which the clock
leaf buffer ``clkbuf_leaf_158_clk_core_regs`` (8 loads, among them
``g_slice[0].u_response_buffer/write_select[3]``) was a HB4xp67 instead of
a BUFx12. Both hold results of sleep mode then failed::

   flat: FAIL sleep SS hold wns -76.1 ps tns -300.0 ps
   flat: FAIL sleep FF hold wns -49.7 ps tns -192.1 ps

At FF the HB4xp67 took 83.8 ps where the BUFx12 took 36.1 ps, and the
worst path is the one that passed with +3.5 ps. A first try with a
BUFx2 in that place left sleep FF hold at +0.1 ps, which passed, and was
not kept as a bad input.

4 Weaknesses and Items Not Checked
==================================

The flat run does not carry the slices' own part of the 807 nets that
cross into a slice. Each level's SPEF ends at the slice's pins, and the
flat run keeps only the top's part of such a net. The clock input is the
largest case. The slice's SPEF gives its clock net 7.35 fF of wire from
the pin to the clock root buffer and the top's SPEF gives 0.32 fF. The
flat run loads the clock gate's output with 0.9 fF in all, against 8.8 fF
in the slice's Liberty view, so the clock gate is 39 ps faster than in the
top's run. From the clock gate's output to the slice's ``resp_data[4]``
pin the flat run then measures 257.0 ps, where the view gives 278.0 ps,
partly because of the faster clock slew (16.3 ps against 111.3 ps). The
flat hold misses on the slice output paths are therefore pessimistic by
up to about 60 ps, and the true figure lies between the two columns of
Table 3.1. A flat run that joins the two SPEF files at the slice pins
would settle it. It has not been written.

The first racing path of section 2.1 is also short in static timing.
From slice 5's ``ctl_ready`` to ``u_dispatch/ready_q[5]`` the top's
sign-off gives hold -4.1 ps at FF and the flat run -65.0 ps at SS. The
benches cannot show hold misses, because the cell models carry no timing
checks and the delay of 10 ps stands for every register alike.

Flat timing was run at SS and FF only, as before. TT, the slices' own
func mode with scan_en free, and the clock checks of the sign-off (slew,
pulse width, gating) are not part of it. The top's sign-off of top-12 has
not been run, so all figures here are for the clock tree of top-11. The
four-state benches were not run on the top's ECO or on top-12, and the
reset bench does not exercise scan shift or the power fault.
