===============================================
model-01: Protocol Models with Deferred Inserts
===============================================

1 Runs
======

model-01 runs ``make model THREADS=2`` on the two Murphi models, and then
each rule variant of the models on one thread, translated and compiled as
``make model`` does, in copies of the models with one switch set to true.
Rumur 2025.02.02 from the Debian package ``rumur``. The pipeline model is
the one in which an insert that needs the busy rehash engine is deferred.

2 Cause and change
==================

The slice defers an insert of another vertex that needs a rehash while the
engine is held, and runs it again once the engine is free (design
specification, section 4.5). The pipeline model still answered such an
insert SPILL. It now parks the insert in a state of its own, holds the
engine from the start of a rehash until the rerun of its insert resolves,
as the slice's rehash engine does, and wakes the deferred inserts by a
registered release one edge later. A woken insert runs as a first pass and
may start a rehash, answer SPILL or be deferred again. One invariant (the
engine is held only while its insert runs again) and three covers are
new.

A first form of the change asserted that no insert is deferred twice. It
failed after 1,064,161 states: vertex 1 rehashes, an insert of vertex 0 is
deferred, and an insert of vertex 2 issues at the edge at which the rerun
of vertex 1 resolves. Vertex 2 resolves before vertex 0 runs again, finds
the engine free and starts its own rehash, and vertex 0 is deferred a
second time. The design specification claimed that a waiting insert
answers after the running rehash and then its own. It now states the
second deferral and the bound of the wait, and the model keeps the case as
a cover.

3 Results
=========

Table 3.1 gives the runs of ``make model``, with the pipeline model's
figures from before the change for comparison (the same command on the
previous model).

.. table:: Table 3.1. make model on 2 threads

   ================= ======================== ========================= ========
   Model             Before                   After                     Result
   ================= ======================== ========================= ========
   Messages          1,149,116 states, 38 s   1,149,116 states, 40 s    pass
   Slice pipeline    1,007,012 states, 50 s   2,329,980 states, 117 s   pass
   ================= ======================== ========================= ========

The verifier's lines of the pipeline model after the change::

   cover "insert deferred a second time" hit 57984 times
   cover "insert deferred behind a rehash of another vertex" hit 546080 times
   cover "deferred insert woken by the release" hit 31168 times
   No error found.
   2329980 states, 12513582 rules fired in 117s.

Table 3.2 gives the variant runs. Each stops at the error that its switch
is meant to expose.

.. table:: Table 3.2. Variant runs on one thread

   ================================ ================================================ ==========
   Variant                          Error reported                                   States
   ================================ ================================================ ==========
   ``STALE_CTL_READY``              ctl_clear with operations in the slice           1,897
   ``KEEP_OUTPUT_AT_FAULT``         response without an operation                    181,504
   ``SHORT_OFF_REQUEST_LOW``        planned supply cut reported as a power fault     953
   ``DISCARD_UNTIL_READY``          corrupt response accepted by the host            5,286
   ``STRICT_ERROR_ORDER``           response overtook an earlier ERROR               7,681
   ``NO_EMPTY_SLOT_AFTER_UPDATE``   two accesses to the directory in one edge        7,388
   ``NO_REHASH_WAIT_LIMIT``         rehash starved by operations on other vertices   178,096
   Release removed (2 threads)      deadlock                                         1,003,908
   Cover that is never hit          cover "never" not hit, 1 error                   2,329,980
   ================================ ================================================ ==========

The last two rows are copies of the new pipeline model. In the first, the
rerun of a rehash's insert sets no release, so a deferred insert is never
woken and the stuttering check reports it. In the second, a cover on
``false`` is added, which shows that an unhit cover fails the run.

4 Not checked
=============

The message model applies a power fault in one rule, so it cannot show the
edge at which the top's stores are emptied. That fault was found and is
tested in the testbench (bench-01). The pipeline model checks that a
deferred insert is answered only once lanes stop, not while traffic goes
on. The bound of 6,144 cycles on the wait of a deferred insert is derived
in the design specification and is not checked by the model or the
testbench.
