=========================================
mutant-02: Surviving Mutants of the Slice
=========================================

1 Cause
=======

The slice's mutant check passed in signoff-03 and again in the closing run
signoff-04, but reported the same four survivors both times::

   survivor 22 (all): bit 1 of 'not' stuck at 1, in the logic of u_allocator.buddy_runs (Yosys's $not, pin Y, bit 1 of 6)
   survivor 90 (control): rtl/slice/ase_issue_control.sv:105: 'wait_count != WAIT_BITS'(WAIT_LIMIT)' stuck at 1 as the condition of 'wait_count <= wait_count + WAIT_BITS'(1);', in the logic of u_issue.wait_count
   survivor 104 (control): rtl/slice/ase_issue_control.sv:69: u_sweep.active stuck at 1 in '~sweep_active', in the logic of u_issue.allocate_waiting
   survivor 105 (control): rtl/slice/ase_run_allocator.sv:39: u_allocator.in_use[56] stuck at 1 in '~in_use[bit_reverse8(8'(position))]', in the logic of u_allocator.free_reversed

Each was worked through the RTL to the input that tells it apart from the
design.

- 105: synthesis builds the first-free search's index select from
  ``in_use[56]`` itself, so the mutant differs only while run 56 is free and
  run 184 is taken. The run fill of the growth run never reached that state.
- 22: the stuck bit drops run 252 from the buddy of a table of 32 buckets or
  fewer, which shows only when run 252 is the one taken run of that buddy.
- 90: probes reserve no issue slot, so the rehash under steady probes ran
  the same with and without the mutant. Under steady updates a rehash step
  starts only through the hold after 8 cycles of waiting.
- 104: the mutant stops held operations from entering the in-flight table,
  so a probe behind them waits at the head of the ingress queue.

2 Fix
=====

The testbench got new stimulus, and the design and the mutant draw are
unchanged. The growth run has two new sections after a CLEAR, which take
run 184 while run 56 stays free and leave run 252 as the only taken run of
a growing table's buddy. The hazard run adds a rehash of 252 buckets under
steady updates and checks each rehash against the specification's bound of
4N + 8 cycles a doubling plus 9 while it runs. The latency run adds a probe
of another vertex in lane 1 behind a probe that an insert holds, which must
answer in exactly 10 cycles.

3 Results
=========

The mutant check was run alone on the slice before and after the change,
each with its own output folder, at 2 jobs. The following table gives each
survivor and the first failing bench line after the change.

.. table:: Table 3.1. Slice survivors before and after

   ==== ========== ======================================================================================
   No.  Before     After
   ==== ========== ======================================================================================
   22   survivor   growth: ``tag 6c8c answered status 1 vertex 252 ..., expected status 6``
   90   survivor   hazard: ``rehash under steady updates not answered within its bound of 1065 cycles``
   104  survivor   latency: ``probe of vertex 90 behind a held probe took 14 cycles, expected 10``
   105  survivor   growth: ``tag 5d13 answered status 6 vertex 119 ..., expected status 1``
   ==== ========== ======================================================================================

The slice now catches 30 of 30 drawn mutants and 20 of 20 in control logic.
Every bench run passes at both levels (slice 13 of 13 items, top 14 of 14),
and ``make ci-function`` passed, with the top's mutants at 30 caught, one
equivalent and no survivor. The design takes 818 cycles for the rehash
under updates against the bound of 1,065, printed as
``FIGURE rehash_cycles_under_updates``.

Not run: the new checks on the netlists (gate-level simulation), which
runs in the next full sign-off run. Two weaknesses remain. The check on
mutant 104 needs the insert and the held pair to be transferred in
consecutive cycles, which the run asserts as part of its construction. The
check on mutant 90 needs the update stream to fill every issue slot that
the slice offers.
