=====================================================
signoff-17: Closing Run of 3fa0438, New Basic Case
=====================================================

1 Run
=====

signoff-17 is ``make signoff`` from a clean clone of commit 3fa0438 with an
empty build, started at 16:23:30 and ended 207 minutes later. Commit
3fa0438 changes the testbench only: the basic run checks the slot
positions that the inline order leaves after a rehash (bench-03). The run
was started to put that case through the netlist benches and the mutant
check, and it was made without ``--record``, so ``runs/signoff.csv``
still holds the figures of signoff-16. The local CI run of 3fa0438 ran
beside its first 13 minutes.

Both levels gave SIGNOFF PASS, and every step but one passed::

   slice-abstract           pass     472 s
   slice-gds                pass    1603 s
   top-scan-chains          FAIL      36 s
   top-gds                  pass    6059 s
   signoff-slice            pass    1456 s
   signoff-top              pass    4215 s
   flat-timing              pass    1092 s
   signoff: whole build 207 min
   signoff: failed: top-scan-chains

2 The failed step
=================

The ``top-scan-chains`` step runs the top's synthesis to scan stitching
beside the slice's clock tree and routing. Its synthesis stopped in the
flow's synthesis target after Yosys had written its netlist and SDC::

   cp .../constraints/ase_top.func.sdc .../1_2_yosys.sdc
   make[2]: *** [flow/flow.mk:168: .../build/flow/top/1_synth.odb] Error 1

The step log keeps only the last 40 lines of the synthesis log, and the
``top-gds`` step removed the synthesis folder when it ran the same stages
again, so the message of the failing command is lost. The ``top-gds``
step then built the top from its synthesis on, with the same inputs, and
passed. Because the top's early stages ran after the slice's views
instead of beside its routing, the whole build took 207 minutes against
141 in signoff-16. The CI run beside the step, with its mutant check at 8
jobs, is a possible cause through memory, but this was not shown.

The run rep18 repeated the first steps on an empty build of the same
commit, with nothing else running: ``slice-abstract``, then
``slice-gds`` and ``top-scan-chains`` side by side. The step passed in
970 s, with the machine's memory in use at 17.3 GB at most (sampled every
10 s), and ``slice-gds`` was then stopped::

   slice-abstract           pass     521 s
   top-scan-chains          pass     970 s
   flow: 7_scan_chains hold 6.3 ps

3 Results
=========

The figures of both levels equal those of signoff-16 (a95f84b), as
expected from a change to the testbench alone. Table 3.1 gives the
checks that the new case enters and the main figures.

.. table:: Table 3.1. signoff-17 against signoff-16

   ================================== ======================== ========================
   Item                               signoff-16 (a95f84b)     signoff-17 (3fa0438)
   ================================== ======================== ========================
   Slice verdict                      PASS, 27 checks          PASS, 28 checks
   Top verdict                        PASS, 28 checks          PASS, 29 checks
   Bench, top / slice                 14 / 13 runs             14 / 13 runs
   Gatesim, top / slice               20 / 20 items            20 / 20 items
   Mutants, top                       pass, counts not kept    30 of 30, 20 of 20
   Mutants, slice                     pass, counts not kept    30 of 30, 20 of 20
   Slice setup SS / hold FF           +10.2 / +6.2 ps          +10.2 / +6.2 ps
   Top setup SS / hold FF             +10.2 / +4.7 ps          +10.2 / +4.7 ps
   Top clock pin slew TT              48.1 ps                  48.1 ps
   Top IR drop (worst net)            1.67%                    1.67%
   Top power                          171.7 mW                 171.7 mW
   Top cells                          26,339                   26,339
   ================================== ======================== ========================

Each level has one check more than in signoff-16 (``record``, which
passes here and was not applicable there). The top's mutant draw had one mutant proved equivalent and redrawn, and
the slice's had one in control proved equivalent and two set aside by the
command's rule for RAM pins, each redrawn. The top's detailed route took
3,620 s at 14 threads (2,561 s in signoff-16), with the same results at
every stage that the flow prints. Flat timing, scan shift of both levels,
the four-state netlist benches, the SLVT, outline, clamp and bump checks
and the UPF check passed.

4 Not checked
=============

The cause of the failed synthesis is not known. No layout picture was
made of this build, because every figure of both layouts equals that of
signoff-16, whose pictures are those in ``runs/``. The release runs and
``make handoff`` were not run on this build, since no design file changed
since signoff-16.
