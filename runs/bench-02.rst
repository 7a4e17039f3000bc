==================================
bench-02: Insert Deferred Twice
==================================

1 Run
=====

bench-02 runs the testbench of the top on its RTL through
``signoff run signoff/ase_top.toml --only lock,design,bench -j 2`` on the
RTL of 2fa987b, with the growth run's new case of an insert deferred a
second time (Protocol Models, section 5.8). The slice's testbench and the
netlist benches were not run.

2 Case
======

The pipeline model showed that an insert waiting for the rehash engine
can be deferred again when an insert of another vertex of its slice
starts a rehash between the rerun of the running rehash's insert and its
own (model-01). The growth run now builds three tables of 4 buckets with
full windows in each slice, sends the inserts on X and Y in one beat and
that on Z 8 to 18 cycles later, and repeats this with fresh tables for
each offset. The scoreboard refuses an insert that needs runs while
another waits for the engine, since either could take a buddy that both
need. The test lifts Y's mark before Z is sent, because tables of one size
have distinct buddies here.

3 Results
=========

Table 3.1 gives the runs.

.. table:: Table 3.1. Runs

   ===================================== ==============================================================
   Input                                 Result
   ===================================== ==============================================================
   RTL of 2fa987b                        pass, Z answered before Y at offsets 8 to 14 in every slice,
                                         Y first at 15 to 18; seeds 2 to 7 the same
   RTL before 2fa987b, case run first    ``BENCH FAIL cycle 801: tag 028a answered status 6 vertex 9``
   (copy in the build folder)            ``data 00000010, expected status 1``
   Sweep limited to 15 to 18 (copy)      ``BENCH FAIL second deferral: no offset from 15 to 18``
                                         ``answered z before y in any slice``
   ===================================== ==============================================================

The growth run took 28,175 ``clk_core`` cycles, against 24,338 before
(+16%). The bench's lines::

   PASS  bench        14 of 14 items passed, 25 s
   run growth: 34172 lanes accepted, 34172 answered, 28175 clk_core cycles

4 Not checked
=============

Offsets below 8 are not reachable, because the eight beats of X and Y
take positions 0 to 7. The eight slices use the same indexes and hashes,
so they add no offset. A Z that is itself deferred and woken together with
Y does not occur. The test has not run on the netlists, nor under the
coverage and mutant checks.
