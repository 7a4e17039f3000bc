========================================================
bench-01: Held Responses at a Power Fault, Second Rehash
========================================================

1 Runs
======

bench-01 runs the testbench on the RTL of both levels through
``signoff run --only lock,design,bench`` (4 jobs), once on the RTL before
the mends and once after them. The runs before the mends used a copy of
commit 7ebd03d with the new testbench files copied in, and left out
``lock``, which that copy could not read. The runs after them are on
commit b854e37 (RTL of 7d69101 and 2fa987b).

2 Causes and fixes
==================

Power fault
-----------

At a power fault the merge and the local queue were reset by
``core_reset || fault_set`` at the edge after the fault was reported, but
the response buffers only by the registered slice reset, one edge later.
In that cycle the merge saw valid buffer heads and loaded a beat, which it
held through OFF, WAKE, RELEASE and INIT until ``rsp_ready`` rose after
``op_ready``. The response buffers are now reset by the fault as well.

With the buffers emptied at the fault edge, the configuration barrier
could see the slices quiet and the buffers empty one edge later and push
its CFG_ACK into the local queue, which was no longer in reset. The
barrier is now flushed by the fault too.

Second rehash
-------------

The resolve stage started a rehash only when none was active and answered
SPILL otherwise. Such an insert now keeps its in-flight entry in REHASH
and runs again once the engine is free (design specification, section
4.5). The reference model no longer answers SPILL for it.

3 Results
=========

The new cases fail on the old RTL and pass on the new. Table 3.1 gives
the first failing line of each run.

.. table:: Table 3.1. Testbench before and after the mends

   ========== ====================================================== ==========
   Run        Before the mends                                       After
   ========== ====================================================== ==========
   power      FAIL cycle 1045: rsp_valid high with a response lost   pass
              at a core reset or power fault
   reset      FAIL cycle 4054, the same line                         pass
   growth     FAIL cycle 8813: tag 15ea answered status 6 (SPILL),   pass
              expected status 1 (ADDED)
   power,     FAIL cycle 2604 with the barrier flushed one edge      pass
   barrier    after the fault (ase_top.sv, u_config .flush (!run))
   ========== ====================================================== ==========

The reset run fails on the old RTL because its power fault followed by a
core reset now checks ``rsp_valid`` until the first new answer. Each of
the four rehash pairs fails alone on the old RTL (cycles 8813, 8898, 9179
and 9319, each with the pairs before it made sequential), and the pair
with a taken buddy passes on both. The barrier case fails at fault
offsets 6 and 12 edges after the CFG_READ and passes at offset 4, where a
slice is still busy at the fault edge.

After the mends the top bench passes 14 of 14 items and the slice bench
13 of 13. The power run grew from 2,628 to 4,401 ``clk_core`` cycles and
the growth run from 23,636 to 24,338.

4 Not covered
=============

An insert that waits for the engine while a conversion of another vertex
takes its buddy answers SPILL when it runs again. No test sends this case,
because the reference model applies lanes in transfer order and cannot
predict it, and the testbench fails a test that would send it. The
barrier case depends on the pipeline's timing (offset 6 is the first at
which every slice is idle at the fault edge).
