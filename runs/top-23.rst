==================================================================
top-23: Slice Output Nets Without Buffers
==================================================================

1 Run
=====

top-23 builds the placed top twice from its own build folders, at 4
threads each: with the flow of commit 7ebd03d, and with the flow of commit
288b8a8, which takes out any buffer on a net driven by a slice output pin
before global placement and marks those nets do-not-touch. Both builds
used the same RTL and the slice's placement abstract. The new floorplan
check was run on both databases.

2 Cause
=======

Timing-driven global placement put BUFx3 repeaters on the nets from slice
outputs to their clamp gates, and every later stage kept them. Such a
buffer is on VDD and reads a VDDS output ahead of its isolation, so its
input floats while the slices are off. The clamp move took up to four of
these buffers along with each gate, and the floorplan check accepted them.
Synthesis leaves no buffer on these nets. The placer adds them all.

3 Results
=========

Table 3.1 gives the loads other than a clamp gate on the 488 slice output
nets and the ``clk_core`` setup slack at each stage.

.. table:: Table 3.1. Slice output nets and setup, old and new flow

   =============== =========== =========== ============= =============
   Stage           Other loads Other loads WNS old (ps)  WNS new (ps)
                   old flow    new flow
   =============== =========== =========== ============= =============
   5_global_place  230         0           +13.2         +22.8
   6_detail_place  230         0           +16.9         +11.6
   7_scan_chains   230         0           +24.4         -2.9
   =============== =========== =========== ============= =============

The check fails on the old flow's placed top with 230 other loads, all
BUFx3, and no net marked do-not-touch. It passes on the new flow with 0,
and 488 of 488 nets marked. At densities 0.499 and 0.501 the old flow put
236 buffers on these nets, and the setup slack at 6_detail_place spread
from +11.7 to +22.5 ps (old) and +6.5 to +26.1 ps (new), so the change
lies within placement variation there. The worst paths of both flows run
from the clamp enable to ``scan_out`` and from the response buffers'
read pointers to the local queue, and none passes through a slice output
net. Paths through the slice outputs keep 711 to 715 ps of setup slack.

7_scan_chains has no setup repair, and the new flow ended there at -2.9
ps (TNS -6.2 ps) against +24.4 ps. The clock tree stage repairs setup
again, and the closing run gives the figures from there on.

Scratch sessions on the new 6_detail_place database, with the
do-not-touch flags and with them cleared, checked the repair passes:
``repair_hold`` with 500 ps of minimum delay forced through the slice
outputs put 0 cells on these nets (456 with the flags cleared),
``repair_design`` with 20 clamp gates moved 300 um away put 0 (20), and
``insert_buffer`` on one of these nets was refused (RSZ-3003).

4 Not run
=========

The finished top of the old flow was not rebuilt, so the count on the
signed-off top of signoff-11 is not known; its placed top, which later
stages only add to, held 230. Gate cloning in ``repair_timing`` looks only
at a driver's output net, so a clamp gate with many loads could in
principle be cloned and give its slice net a second load. The stage check
stops the flow if that happens.
