==================================================================
slice-16: Slice Rebuilt on the Deferred Rehash
==================================================================

1 Run
=====

slice-16 builds the slice from an empty build on commit 2fa987b, whose
resolve stage defers an insert that needs the busy rehash engine, with
``make slice-views FLOW_THREADS=6`` in a clone. A whole sign-off run of the
slice followed on the same build with the testbench of commit b854e37
(``make signoff-slice SIGNOFF_JOBS=6``). The closing run rebuilds the slice
at 12 threads.

2 Results
=========

The deferral adds one term to the resolve stage and one flop to the
rehash engine. Table 2.1 gives the slice's figures against signoff-11.

.. table:: Table 2.1. Slice on the new RTL

   ======================= ============= =============
   Figure                  signoff-11    slice-16
   ======================= ============= =============
   Setup, SS               +35.5 ps      +31.5 ps
   Hold, FF                +6.2 ps       +6.1 ps
   Placed cells            31,543        31,369
   Static IR drop          0.32%         0.29%
   Detailed route          1,469 s (12)  2,175 s (6)
   Sign-off                PASS          PASS
   ======================= ============= =============

The sign-off run passed 28 checks, among them bench 13 of 13, gatesim 20
of 20, mutants, coverage (100% lines and branches), DRC in 48 windows,
LVS and record 20 of 20, in 834 s at 6 jobs.
