===================================================================
signoff-12: Closing Run of the Mended Design, Stopped at Pin Access
===================================================================

1 Run
=====

signoff-12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 288b8a8 with an empty build, started at 12:36:53. It was the
first closing run of the mended design (design review, F1 to F3). The
top's detailed route stopped in pin access, and the run was ended by hand
once the top's sign-off had started on a top that had no GDS.

2 Results
=========

The slice built from empty with the figures of slice-16 at 12 threads
instead of 6 (setup +31.5 ps, hold +6.1 ps, 31,369 cells, detailed route
1,130 s), and its sign-off passed (27 checks, record written). The top
placed with no cell on its 488 slice output nets at every stage, as the
stage checks print::

   flow: 6_detail_place slice outputs 488 nets, 0 other loads
   flow: 8_cts slice outputs 488 nets, 0 other loads
   flow: 9_global_route slice outputs 488 nets, 0 other loads

Setup at the top was +35.1 ps at 6_detail_place, +1.3 ps after the clock
tree and -17.5 ps (TNS -78.3 ps) after global route, with overflow 0 and
463 wire repeaters. The six worst paths at global route run in the flow's
``func`` mode from ``u_power_seq/isolate`` through the clamp enable and
the slice scan-out clamp gates to ``scan_out`` on the south edge. The
sign-off ``func`` mode holds ``scan_en`` at 0, where these outputs are
constant. Detailed route then stopped::

   [ERROR DRT-0073] No access point for g_slice\[3\].u_slice/clk_core (ase_slice).
   [ERROR DRT-0073] No access point for g_slice\[2\].u_slice/clk_core (ase_slice).
   ...
   Error: 10_detail_route.tcl, 23 DRT-0073

3 Cause and fix
===============

The slice's outline is planned at 54% from its synthesized cells, and the
mended RTL gave a slice 164.970 um wide, against 165.024 um before. The
top's column gaps are whole M5 pitches (48 nm) on the understanding that
the slice width is one too. 165.024 um is 3,438 pitches, and 164.970 um is
3,436.875, so the M5 ``clk_core`` pins of the slices in columns 1 to 3 of
both rows fell between the top's M5 tracks. Only column 0 kept them on
track. Commit 291e690 rounds the slice's core width to 0.432 um, which
both the 54 nm site and the M5 pitch divide, and adds an item to the
slice's floorplan check, which fails on signoff-12's slice::

   FAIL  die width 164.970 um, a whole multiple of 0.432 um (48 nm M5 pitch and 54 nm site)

4 Not run
=========

Every step after the top's GDS failed for want of it (flat timing, the
netlist four-state benches, SLVT, outline, bump and clamp checks on the
finished top) and the top's sign-off was ended. Scan shift of the top ran
on the placed top's stitched netlist and passed.
