============================================================
top-01: First Top Placement, Scan Enable Timed Across Clocks
============================================================

1 Run
=====

The top was synthesized with the slice as a black box, read as the abstract
of the placed slice, and taken through placement. Its own logic came to
15,989 cells, 4,775 of them flops.

2 Scan enable on both clocks
============================

Both clocks failed by almost a cycle::

   flow: 6_detail_place clk_core setup -906.6 ps
   flow: 6_detail_place clk_dma setup -865.7 ps
   flow: 6_detail_place register to register setup 166.1 ps

The worst path started at ``scan_en`` on its ``clk_dma`` input delay and
ended at the ``scan_en`` pin of a slice on ``clk_core``, and the reverse on
the DMA flops. ``scan_en`` carries one input delay on each clock, and the
timer paired every delay with every capturing clock, 250 ps apart at the
nearest edges. The scan constraints now set a false path from each clock
through ``scan_en`` to the other clock, so that each register is checked
against its own domain only.

Retimed on the same database with the fixed constraints, the results were
as given in the following table.

.. table:: Table 2.1. top-01 before and after the constraint fix

   ============================== =========== ===========
   Item                           Before      After
   ============================== =========== ===========
   Worst setup, clk_core          -906.6 ps   +14.9 ps
   Worst setup, clk_dma           -865.7 ps   -115.7 ps
   Total negative slack           -5,027 ns   -58.7 ns
   Register to register           +166.1 ps   +166.1 ps
   ============================== =========== ===========

The remaining miss on ``clk_dma`` was ``scan_en`` reaching the SE pins of
DMA stage 1 at the west end from the south-edge pin, through buffers that
repair had placed against the wrong constraints. The next run (top-02)
repaired it.

3 Asynchronous inputs
=====================

``check_setup`` listed the four asynchronous inputs without an input delay::

   Warning: There are 4 input ports missing set_input_delay.
     pm_off_req
     pm_power_good
     rst_core_n
     rst_dma_n

Each now has an input delay of 0 on its own clock, which names the domain,
and the existing ``set_max_delay -ignore_clock_latency`` of 1 ns still
replaces the setup check (the path group stays ``path delay`` with 856.8 ps
of slack on ``rst_core_n``).

4 Synchronizers in the scan swap
================================

The swap kept only the four flops of the reset synchronizers. The power
request synchronizers keep their reset gate after hierarchical synthesis
(an AND with the inverted reset before the first stage), and the search
from the port followed only buffers and inverters. It now follows up to
three gates, and all eight synchronizer flops stay plain::

   flow: scan 4767 flops swapped, 8 synchronizer flops kept, 0 other flops
