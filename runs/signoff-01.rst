==================================================================
signoff-01: Full Sign-Off Configuration Tried on Placed Databases
==================================================================

1 Run
=====

The sign-off configurations of both levels now name the final netlist,
database and GDS, the slice's routed views at the top, the scan that the
flow inserts and the schemes of the asynchronous inputs. No routed database
exists yet, so the checks that can judge a placed database were run with
``-D stage=6_detail_place``, and the top read the slice's placement abstract
with ``-D views=build/flow/slice``. Each run had its own output folder and
two jobs.

2 Results
=========

The verdicts of the trial runs are given in the following table.

.. table:: Table 2.1. Trial runs on the placed databases

   =========== ============================ ======================================
   Level       Checks                       Result
   =========== ============================ ======================================
   ase_slice   design, bench                pass, 10 runs of the testbench
   ase_slice   early                        PARTIAL, 5 passed
   ase_top     early                        PARTIAL, 4 passed
   ase_slice   size, structure, crossings   size and crossings pass
   ase_top     size, structure, crossings   size and crossings pass (6 of 6)
   ase_slice   equiv                        pass, compared with scan_en at 0
   ase_top     equiv                        pass, compared with scan_en at 0
   ase_slice   macros, grid, power, ir      macros pass, grid fails
   =========== ============================ ======================================

The structure check of the top first reported 92 unread inputs. Of these,
86 are the ignored field and data bits 31:1 of both operation lanes, which
are now listed with their reason. The rest of each level's structure
failures come from the chains that are not stitched yet::

   fail constant_output: 6 constant outputs not listed under [[allow]] ...: scan_out[32], ...
   fail unread_input: 6 unread inputs not listed under [[allow]] ...: scan_in[32], ...
   fail undriven: 4767 undriven nets and pins not listed under [[allow]] ...

The grid check of the slice found the supply pins of the buffers that
repair added in placement unconnected::

   fail pins: 3948 supply pins are on no net of their kind (global_connect
        ties cells that were added late): u_probe/g_bank[0].u_sram/place2553/VDD, ...

The stages after placement must run ``global_connect`` before the database
is saved. Power and IR drop ran the workload run of the testbench on the
placed netlist and then stopped, because extraction found no routed net.

3 Not Checked
=============

Timing, routing, power, IR drop, DRC, LVS, gate simulation, coverage,
mutants and the levels check need the routed databases and were not run.
The bump feed points have been read by ``signoff validate`` only, and
whether each lies on its net's wires is first judged by the IR check of
the top.
