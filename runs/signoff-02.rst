============================================
signoff-02: First Full Sign-Off of the Slice
============================================

1 Run
=====

The sign-off command ran in full on the routed slice of slice-13 (commit
47dd76e), with four jobs::

   signoff run signoff/ase_slice.toml -j 4 --out build/signoff/ase_slice

It took 31 minutes and ended::

   SIGNOFF FAIL ase_slice (not signed off): 24 passed; failed: corners, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

2 Results
=========

The main figures of the run are given in the following table.

.. table:: Table 2.1. Slice figures from signoff-02

   ================================ ===================== ==========
   Item                             Figure                Verdict
   ================================ ===================== ==========
   Setup slack, func, SS            +30.8 ps              pass
   Hold slack, func, FF             +0.1 ps               pass
   Setup slack, shift, SS           +8,787.6 ps           pass
   Static IR drop                   0.32% (2.0 mV)        pass
   Power, peak workload             17.8 mW               --
   DRC                              0 (48 of 238 windows) pass
   LVS                              traced to cell pins   pass
   Router violations                0                     pass
   Equivalence, RTL to layout       scan_en = 0           pass
   Gate-level simulation            20 items              pass
   Coverage, lines and branches     100%, 100%            pass
   Mutants                          29 of 30, 17 of 20    pass
   Slew at SS                       29 pins over 320 ps   fail
   Corners                          TT in no mode         fail
   ================================ ===================== ==========

The IR drop is static, with the supply taken at the slice's 25 pin shapes
of each net on M6. The SRAMs' power is the specification's estimate, so
the power and the drop are estimates. The DRC deck ran on 48 of the die's
238 windows (the command's own sample), and 13,314 markers of 14 rules that
stock blocks also break were not judged. LVS traced the GDS's metal and
vias to the cell pins, because the kit has no device deck.

3 Failures
==========

Slew. The flow's own timing of the extracted database shows the same 29
pins::

   u_rehash/_2860_/B                     320.0  335.8  -15.8 (VIOLATED)
   u_probe/_10041_/Y                     320.0  330.4  -10.4 (VIOLATED)
   u_pipeline/s4_bank_row[1]$_DFFE_PP_/SE  320.0  325.7   -5.7 (VIOLATED)

They are on two nets in the rehash engine and the probe pipeline and on
one branch of the ``scan_en`` tree into the probe pipeline's row
registers. The flow repairs slew at global routing with a 10% margin on
estimated wires, and extraction put these nets up to 16 ps over the limit.
The fix is an ECO stage on the routed database that repairs slew on the
extracted parasitics and reroutes the touched nets. It stands in
signoff/pending until then.

Corners and clocks. Every mode was timed at SS and FF only, so the locked
typical corner TT was in no mode, and the clock slew item found no mode at
a typical corner. The function mode now also runs at TT.

Record. A first run has no row in runs/signoff.csv. The run is repeated
with ``--record`` and the file committed.

4 Rerun with the configuration fixed
====================================

The run was repeated on the same database with the function mode at SS,
TT and FF, the slew miss in signoff/pending and ``--record``::

   signoff run signoff/ase_slice.toml --record -j 4 --out build/signoff/ase_slice_rec

It took 32 minutes and ended::

   SIGNOFF OPEN ase_slice (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The corners (11 of 11) and clocks (8 of 8) checks now pass, and the slack
check has 30 items, all passing (setup +88.2 ps and hold +10.9 ps at TT).
The 17 figures of the run were written to runs/signoff.csv, against which
later runs are compared. Only the slew items are open, as listed.
