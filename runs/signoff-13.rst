==================================================================
signoff-13: Closing Run of the Mended Design, Stopped in the ECO
==================================================================

1 Run
=====

signoff-13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 291e690 with an empty build, started at 13:47:33. Commit 291e690
rounds the slice width to whole M5 pitches after signoff-12 stopped at the
top's pin access. The run was stopped in the top's routed ECO at the end
of the working session, so the top has no GDS and no sign-off from it.

2 Results
=========

The slice's floorplan gave 165.024 x 135.270 um (162.864 um core width,
54.0% planned), and the slice signed off. Table 2.1 gives its figures
against slice-16, whose outline was 164.970 x 135.270 um.

.. table:: Table 2.1. Slice of signoff-13

   ======================= ============= =============
   Figure                  slice-16      signoff-13
   ======================= ============= =============
   Setup, SS               +31.5 ps      +10.2 ps
   Hold, FF                +6.1 ps       +6.2 ps
   Placed cells            31,369        31,358
   Static IR drop          0.29%         0.33%
   Detailed route          2,175 s (6)   1,023 s (12)
   Sign-off                PASS          PASS, 27 checks
   ======================= ============= =============

The top's figures by stage, from the flow's own reports, are in Table
2.2. Every slice clock pin found its access points, and detailed route
ended with no marker after 3,083 s at 14 threads (5,223 s in signoff-11).

.. table:: Table 2.2. Top of signoff-13 by stage (flow estimate, SS)

   ================= ============ ========= ======= ==============================
   Stage             Setup        Hold      Other   Note
                                            loads
   ================= ============ ========= ======= ==============================
   6_detail_place    +7.3 ps      +6.3 ps   0       3 threads
   7_scan_chains     -6.0 ps      +6.3 ps   0       no setup repair in this stage
   8_cts             -0.3 ps      +8.9 ps   0
   9_global_route    +9.2 ps      +10.0 ps  0       overflow 0, 453 repeaters
   10_eco, before    -15.0 ps     +4.8 ps   --      2 slew pins, 346.3 ps worst
   10_eco, swaps     +10.3 ps     +6.8 ps   0       2 slew pins, 339.8 ps worst
   ================= ============ ========= ======= ==============================

"Other loads" counts the loads of the 488 slice output nets other than
their clamp gates. After its swaps the routed ECO added 7 cells for the two
slew pins (``place16953/A``) and was rerouting 14 nets when the run was
stopped at 16:04. The router's marker counts after its passes were 1,203,
758 and 756, with 556 at 30% of the next. signoff-10's routed ECO, with 20
nets rerouted, took 63.9 minutes in the same way.

The finished slice is shown in ``runs/ase_slice_routed.png``, which
signoff-14's identical slice also gives, and the placed top in
``runs/ase_top_placed_signoff13.png``, both drawn with
``flow/layout_image.py``.

3 Not run
=========

The top's finish and GDS, its sign-off, flat timing, the four-state
benches on the final netlists, scan shift of the finished top, and the
SLVT, outline, bump and clamp checks on the finished top. The RTL
four-state benches, the UPF check and the slice's scan shift passed.
