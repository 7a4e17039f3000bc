======================================================
coverage-01: Line and Branch Coverage of the Testbench
======================================================

1 Run
=====

The coverage check of ``signoff`` was run at both levels on the ten runs of
the testbench, first with the sign-off configurations as they stood and then
with two exclusions added. The slice is measured through the same
testbench, in which all eight copies run. The commands were::

   signoff run signoff/ase_top.toml --only coverage -j 4 --out build/signoff/cov_top
   signoff run signoff/ase_slice.toml --only coverage -j 4 --out build/signoff/cov_slice

After the exclusions the same commands were repeated with the out folders
``build/signoff/cov_top_final`` and ``build/signoff/cov_slice_final``.

2 Points not reached
====================

Both levels passed at the first run. Each left one branch unreached, and
both branches are code that no input can reach::

   rtl/top/ase_power_seq.sv:78    ase_power_seq   case   default: begin
   rtl/common/ase_sync.sv:21      ase_sync        if     if (reset) begin

The power sequencer's state is a 3-bit register that holds the six codes of
``power_state_t``. A core reset loads OFF, and every arm of the next-state
case assigns one of the six codes. Codes 6 and 7, the only ones that take
the default arm, therefore never occur.

``ase_sync`` was listed among the slice's source files but is instantiated
only in the top, as the synchronizers of ``pm_off_req`` and
``pm_power_good``. Both instances tie ``reset`` to 0, because these
synchronizers have no reset (design specification, section 2.3). At the top
level the check does not count the branch, because the constant input
switches it off, but at the slice level it was counted. It was first
excluded at the slice level. The file was then moved from the slice's
source files to its bench files in the slice's design description, and the
exclusion was removed. The slice then reached 481 of 481 lines and 184 of
184 branches with no exclusion (out folder ``build/signoff/cov_slice``,
checks design, bench and coverage).

The power sequencer's default arm has a ``[[coverage.exclude]]`` entry with
its reason in the top's configuration. No test was added and no run was
changed, so the bench keeps its ten runs and its workload and latency
figures.

3 Results
=========

Table 3.1 gives the figures before and after the exclusions.

.. table:: Table 3.1. Coverage by level

   ========= ================== ===================== =====================
   Level     Configuration      Lines                 Branches
   ========= ================== ===================== =====================
   ase_top   as it stood        764 of 766 (99.74%)   316 of 317 (99.68%)
   ase_top   with the exclusion 764 of 764 (100%)     316 of 316 (100%)
   ase_slice as it stood        485 of 488 (99.39%)   185 of 186 (99.46%)
   ase_slice with the exclusion 482 of 482 (100%)     184 of 184 (100%)
   ase_slice file moved, none   481 of 481 (100%)     184 of 184 (100%)
   ========= ================== ===================== =====================

The final reports of the top and the slice show each exclusion matching its
points::

   PASS  coverage     4 of 4 items passed, 57 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 433 points left out, in ase_power_seq: the state register holds only the six codes ...
   PASS  coverage     4 of 4 items passed, 43 s
           note: 2 of 263 points left out, in ase_sync: the slice does not use ase_sync, and both ...

The bench and mutant checks of the top were then run once on the same
commit::

   signoff run signoff/ase_top.toml --only bench,mutants -j 4 --out build/signoff/mut_top

Every run passed, and the figures were those recorded before: 2.0
operations per cycle, a DMA latency of 3 cycles and a hit latency of 10
cycles. The mutant check caught 29 of 30 mutants over all modules and 20 of
20 in control logic, against 26 and 14 needed. The one survivor is the
known one in the power sequencer's slice reset term::

   note: survivor 26 (all): rtl/top/ase_power_seq.sv:100: u_core_reset_sync.stage2_n stuck at 1
         in 'if (reset) begin', in the logic of u_power_seq.slice_reset_n

The mutant delays the fall of ``slice_reset_n`` by one edge at the start of a
core reset. ``clock_enable`` falls at that same edge, so the slice takes no
clock edge until WAKE, when ``slice_reset_n`` is 0 either way, and the top's
credit and buffer logic is held by the core reset in that cycle. Only a
slice clock running through the clock gate's test input, with ``scan_en`` at
1, would show it, and no functional test can do so.

The slice's lock, design and bench checks passed on the same commit as well
(out folder ``build/signoff/bench_slice``).

4 Not checked
=============

``ase_clamp`` holds only continuous assignments and ``ase_clock_gate`` only
the cell instance, so neither gives the check a line or branch point, and
the report carries no toggle figure for them. The coverage check is not part of
``make ci``.
