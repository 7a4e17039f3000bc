====================================================
mutant-01: Slice Reset Mutant of the Power Sequencer
====================================================

1 Cause
=======

One mutant of the top's mutant check changes no port in any run of the
testbench::

   26 (all): rtl/top/ase_power_seq.sv:100: u_core_reset_sync.stage2_n stuck at 1
             in 'if (reset) begin', in the logic of u_power_seq.slice_reset_n

In the mutant the slice reset decode ignores the core reset, so
``slice_reset_n`` falls one edge late at the start of a core reset. At that
edge ``clock_enable`` falls and ``isolate`` rises, so the slice takes no
clock edge and its outputs are clamped. With a core reset of at least the
specification's 4 cycles the top is still in reset at the next edge as
well, and the difference is gone by the time the top leaves it. The last
full sign-off run (signoff-03) set the mutant aside as a change that shows
only in scan mode, and the earlier coverage-01 run reported it as a
survivor.

2 Fix
=====

The mutant does show at a port when two inputs leave normal operation
together. With ``rst_core_n`` low at a single ``clk_core`` edge the core
reset lasts one cycle and ends while the sequencer is in OFF. With
``scan_en`` at 1 the clamps stay open, so a response that a slice sent at
the first edge of the reset reaches its response buffer. The design drops it
through the buffer's slice reset, while the mutant keeps it, and the merge
sends it two edges later.

The bench has a new run, ``+test=scan_reset``, that applies this pulse three
times in traffic at full rate and then checks that the sets are empty. The
op_ready check after a core reset now allows for a reset pin that is low at
a single edge, because op_ready is still high one edge after such a pulse.
The run is listed as an extra bench of the top's sign-off configuration and
not among the bench runs of the design description, because ``scan_en`` at 1
shifts the scan chains of the netlists in gate-level simulation. It takes
1,481 ``clk_core`` cycles.

3 Results
=========

The check was run on commit ecfc57f::

   signoff run signoff/ase_top.toml --only lock,design,bench,mutants -j 2 --out build/signoff/mut_top

The ten bench runs passed with the recorded figures, and the new run passed
with no mutant on. Table 3.1 compares the mutant check with signoff-03,
which had the same RTL, bench and draw.

.. table:: Table 3.1. Mutant check of the top

   =========== ============================= =============================
   Draw        signoff-03                    mutant-01
   =========== ============================= =============================
   all         30 of 30, 1 equivalent,       30 of 30, 1 equivalent
               mutant 26 set aside
   control     20 of 20                      20 of 20
   =========== ============================= =============================

Mutant 26 now fails in the new run::

   26,all,caught,ase_tb.test=scan_reset,"rtl/top/ase_power_seq.sv:100: ..."
   BENCH FAIL cycle 347: response after a core reset, before any operation was accepted again

The report adds that at a release only the design's own bench counts, which
catches 96.7% of the first draw (29 of 30) and 100% of the control draw.

Before the sign-off run, the new run was tried on a copy of the power
sequencer with the mutant written in by hand, built with Verilator in the
build folder. It failed at cycle 347 with the same message for seeds 1, 2,
4, 5 and 6, and at cycle 735 (the second pulse) for seed 3. The design
passed with seeds 1 to 3. The same run with the pulse widened to 4 cycles
passed on the mutant for seeds 1 to 5, which confirms that no core reset of
the specification's length shows it.

4 Not checked
=============

The coverage check was not repeated with the new run. The run goes through
no gate-level simulation. At a release only the bench's own runs count, so
the mutant is not killed there.
