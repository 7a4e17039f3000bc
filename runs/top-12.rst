=================================================
top-12: Top Clock Distribution from the Floorplan
=================================================

1 Run
=====

The placed and stitched top of top-11 (commit 1beb7c1, on the views of the
routed slice of slice-13) was taken through the clock tree stage and global
routing with the new clock distribution of commit 73b44a6, by the stage
scripts at 4 threads. The slice views are those of slice-13, so this run
does not include the slice ECO of slice-14.

2 Cause
=======

In top-11 the tree builder saw the 32 response-buffer entry gates and the
8 slice gates as macro sinks of ``clk_core``. It balanced them against the
registers with the slices' insertion delay and reached the entry gates
through a chain of 15 delay buffers, so the latency ran from 402 to 910 ps.
The slice gate of slice 3 stood 78 um from its slice pin and drove it at
376 ps of slew. On ``clk_dma`` the three stage gates were balanced the same
way, 347 to 716 ps. About 7,500 hold buffers followed and the top's own
cells reached 28,531, over the specification's limit of 28,000.

3 Fix
=====

flow/top/8_clock_tree.tcl lays the distribution out from the floorplan.
The ``clk_core`` trunk runs from the port down the channel between the
middle slice columns to the spine. There it feeds one line per slice
column, with the slice gates moved to their slice pins behind a clock
buffer each, and the root of the register tree, beside which the two lines
to the entry groups start. The ``clk_dma`` trunk runs from the west port to
the middle of the spine and returns along equal lines to each stage. The
tree builder buffers only the register nets: the top's own registers, the
32 entry nets and the 3 DMA stage nets. Every group is then brought to one
mean arrival at SS by delay buffers, a slice counting its pin plus 207.5 ps,
the mean of its Liberty view's insertion delay::

   flow: 8_cts slice insertion delay 207.5 ps (mean of the Liberty view at SS)
   flow: 8_cts clk_core pass 1 target 619.1 ps, earliest group 266.2 ps
   flow: 8_cts clk_core pass 4 target 619.1 ps, earliest group 609.3 ps
   flow: 8_cts clk_dma pass 3 target 656.6 ps, earliest group 642.7 ps

Table 3.1 gives the mean arrival at SS of the groups after balancing, from
the stage's log.

.. table:: Table 3.1. Mean clock arrival at SS by group, top-12

   ================================ ======= =================
   Group                            Sinks   Mean arrival (ps)
   ================================ ======= =================
   Top registers, clk_core          1,534   610.5
   Response buffer entries, 8 sets  212     609.3 to 628.0
   Slices, pin plus 207.5 ps        1       611.1 to 630.6
   Channel synchronizers            4       617.1
   DMA stage 1, 2, 3 data           512     651.0, 655.9, 662.1
   DMA valid and reset flops        1       642.7 to 656.5
   ================================ ======= =================

Two earlier versions were measured and discarded in the same session. With
the entry lines fed from the trunk, the entries needed ten delay buffers
and were then 56 ps early against the registers at FF, which cost 1,608
hold buffers on scan inputs. With DMA stage 1 balanced 25 ps early and
stage 3 25 ps late, the sign-off reference pin of the DMA port budgets fell
on a stage 3 flop, and the DMA inputs kept their hold buffers.

4 Results
=========

Table 4.1 compares the two runs. Setup is at SS and hold at FF, on
placement estimates after the tree and on global routes after repair.

.. table:: Table 4.1. top-11 and top-12

   ============================ ============ ============
   Item                         top-11       top-12
   ============================ ============ ============
   Clock tree, setup clk_core   +2.4 ps      +2.4 ps
   Clock tree, setup clk_dma    +50.8 ps     +61.8 ps
   Clock tree, hold             +8.5 ps      +8.7 ps
   Hold buffers at the tree     about 7,500  4,325
   Clock buffers                802          714
   Global route, setup clk_core -57.8 ps     -28.4 ps
   Global route, setup clk_dma  +15.3 ps     +55.8 ps
   Global route, TNS            -267.7 ps    -242.8 ps
   Global route, hold           +0.6 ps      +2.1 ps
   Global route overflow        0            0
   Top's own cells              28,531       26,367
   SLVT cells                   298 (1.0%)   55 (0.2%)
   ============================ ============ ============

The hold buffers left are on scan inputs, where a flop's output drives the
next flop's SI with no logic between (1,428 ends in the response buffers),
and on the 512 DMA inputs, whose minimum input delay is 0 against the mean
arrival.

The worst setup path at global route is an operation input,
``op_data[160]`` through the lane decode into a dispatch grant register,
-28.4 ps. Its input delay counts from an entry register at 628.3 ps, while
the capturing register is clocked at 555.9 ps, and a hold buffer of 91.9 ps
sits on the port for the skid register.

5 Open
======

Detailed routing of top-12 ran afterwards by the stage script at 6
threads and ended clean in 2 hours 23 minutes::

   flow: 10_detail_route drc 0
   flow: 10_detail_route antenna violations 0
   flow: 10_detail_route every net routed: yes

The ECO stage then ran on the routed database by the stage script at 6
threads, before the port-row fix of the ECO's slew report (commit
2effd56, applied to a copy of the script for this run). It repaired 72 of
the 74 slew pins at SS, rerouted 241 nets and ended with no router
violation, but stopped on the two pins left, as it is written to::

   flow: 10_eco before slow slew violators 74, capacitance violators 0, worst slew 504.1 ps (input687/A, limit 320.0)
   flow: 10_eco before fast slew violators 14, capacitance violators 0, worst slew 416.0 ps (output1531/A, limit 320.0)
   flow: 10_eco after slow slew violators 2, capacitance violators 0, worst slew 328.5 ps (u_ingress/g_lane[0].u_decode/_72_/D, limit 320.0)
   flow: 10_eco after fast slew violators 2, capacitance violators 0, worst slew 320.8 ps (u_ingress/g_lane[0].u_decode/_72_/D, limit 320.0)
   flow: 10_eco clk_core setup -48.0 ps
   flow: 10_eco clk_dma setup 136.9 ps
   flow: 10_eco register to register setup -44.8 ps
   flow: 10_eco tns -722.2 ps
   flow: 10_eco hold 4.7 ps
   flow: 10_eco cells 26506, clock buffers 714, cell area 3840.2 um2, SLVT 55 (0.2%), utilization 73.4%
   Error: 10_eco.tcl, 333 eco: 4 slew or capacitance violators left after extraction

The four violators left are two pins at SS and two at FF, the worst at the
same decode input at both corners. On
extracted parasitics setup is -48.0 ps, worse than the -28.4 ps of global
routing. Its detailed routing took 2 hours 10 minutes for 241 nets,
because the router reworks every tile in each pass. The two slew pins sit
behind the op_data input buffers that placement had pulled into the spine,
which top-13 moves to their pins. Fill, the GDS and the sign-off run of
the routed database follow in top-12's layout run below.

6 Layout checks
===============

Because the ECO stage stopped, fill and the GDS were run on the detailed
route of top-12 itself, in a working copy, by the finish stage script at 4
threads and the flow's GDS script. Timing at the finish stage, on the
flow's extraction, was -78.0 ps setup on ``clk_core`` and +6.3 ps hold,
with the op_data input buffers still inside the spine. The GDS streamed
with 0 errors. The sign-off command then ran its DRC and LVS checks alone
on that GDS::

   signoff run signoff/ase_top.toml --only drc,lvs -j 4 --out build/signoff/top12_layout
   FAIL  lvs          7 of 8 items passed, 1112 s
           fail pending/*: nothing fails under the pending row ase_top:lvs: remove the row

Every LVS item passed, and the one failure is the pending row that no
longer has a miss under it. The row is removed.

The DRC check had not finished after 2 hours at 4 jobs, with 442 windows
of the die run, and was stopped with the session, so it gave no verdict.
The markers in the windows it had finished were read from its result files
only to see where work lies. The most frequent rules were via enclosure
rules (V4.M5.AUX.2, V7.M8.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2) and
LIG.S.4-5. V7.M8.AUX.2 and V6.M7.AUX.2 belong to the top's own M7 and M8
grid, which has been redrawn since. Which rules the check counts as those
of a stock block was not seen. The run needs to be repeated on the new grid
with time for the whole die.

