===================================
top-09: Clamp Gates at Their Slices
===================================

1 Run
=====

Run top-06 placed the top with no fence for the clamps and passed the
floorplan check of that commit, which did not look at the clamps. A new
item of the check holds each clamp gate (a cell of ``u_clamp`` that reads a
slice output, directly or through buffers) to the half of the spine next to
its own slice and to the slice's width plus one channel. On the top-06
database it failed for five slices::

   FAIL  clamps of slice 0 in the spine half at its port edge (120 cells, 63 elsewhere)
   FAIL  clamps of slice 3 in the spine half at its port edge (72 cells, 65 elsewhere)
   FAIL  clamps of slice 4 in the spine half at its port edge (122 cells, 65 elsewhere)

The placer had pulled the clamp gates of the outer slices toward the
response buffers in the spine's middle, up to 100 um from their slice.

2 Fix
=====

After global placement, the top's own step ``flow/top/5_clamps.tcl`` moves
each clamp gate, with the buffers between it and its slice output, next to
that output pin, 2 um into the spine. Legalization and repair follow in the
detailed-placement stage. Two attempts failed before it worked:

- top-07 took the first slice pin on any input net of a gate. The clamp
  enable reads ``scan_en``, which also reaches every slice, so gates went
  to the pins of other slices.
- top-08 took only slice outputs, but missed gates that read their output
  through a buffer that timing-driven placement had kept. It also made the
  die-wide ``scan_en`` net the worst path at the functional period, because
  the clamp gates now sat along every slice edge::

     scan_en (in)                         110.6
     place16269/Y (BUFx3_ASAP7_75t_L)    1054.3
     g_slice[6].u_clamp/_48_/Y (OA21x2)  1156.6
     slack (VIOLATED)                      -6.1

``scan_en`` changes only in shift mode, whose clocks run at 10 ns, and the
sign-off modes func and sleep hold it at 0 by case analysis. The flow's own
constraints (``ase_top.scan_flow.sdc``) therefore give its setup paths the
shift period. Its hold paths keep the functional check, so shift hold still
gets repair.

3 Results
=========

The following table compares the three runs at detailed placement (SS,
ideal clocks).

.. table:: Table 3.1. Top placement with the clamp gates moved

   ============================ ========== ========== ==========
   Item                         top-06     top-08     top-09
   ============================ ========== ========== ==========
   Worst setup, clk_core        +13.0 ps   -6.1 ps    +7.7 ps
   Worst setup, clk_dma         +38.5 ps   -15.9 ps   +219.7 ps
   Register to register         +38.7 ps   +38.0 ps   +7.7 ps
   Worst hold, FF               +16.7 ps   +16.7 ps   +18.2 ps
   Cells                        20,600     20,903     20,879
   Clamp check                  5 failed   2 failed   passed
   ============================ ========== ========== ==========

The whole floorplan check passed on top-09. The register-to-register slack
fell from +38.7 to +7.7 ps because the response path now carries its long
wire after the clamp instead of before it. Both clocks stay inside the 5%
placement target.
