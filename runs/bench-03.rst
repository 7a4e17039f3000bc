=======================================
bench-03: Inline Order Seen at a Rehash
=======================================

1 Run
=====

bench-03 runs the testbench of both levels on their RTL through
``signoff run signoff/NAME.toml --only bench``, on the RTL of fce4473 and on
a copy in which the insert position of the inline unit is inverted
(``ase_inline_unit``, the condition
``live_slot[slot] && s2_greater[slot]`` of stage 2 replaced by its
negation). That change passed every run of the testbench at fce4473. The
netlist benches, coverage and the mutant check were not run in bench-03.

2 Cause
=======

The changed condition still inserts the new neighbor at some position of
the inline row, so the row keeps the right set in the wrong order. Inserts
in ascending order leave it descending. Probes, deletes and the live count
compare all live slots and do not see the order. A conversion places the
old neighbors in row order, so the order moves into the slot positions of
each bucket, and a rehash keeps every slot position (design
specification, section 4.5). After a rehash a bucket can hold an EMPTY slot
ahead of a live one, and a delete then leaves its tombstone behind or ahead
of that EMPTY slot. The next insert of the same home bucket takes the first
of the two, so the tombstone count in its response (bits 28:16 of the data)
shows the order. No run of the testbench sent a delete and an insert into
such a bucket.

3 Case
======

The basic run now sends, in every slice to index 40, the inserts 8, 12,
13 and 14 in ascending order, 15 (the conversion), eleven inserts that fill
the table of 4 buckets, and 17, which doubles it. A neighbor below 1,024 is
its own hash, so 8 and 12 share bucket 0 and part at the rehash. With the
sorted row 8 stays in slot 0 of bucket 0 and slot 1 is EMPTY. The delete
of 8 and the insert of 24 follow, and the insert answers a tombstone count
of 0. A test construction check then reads the reference model's table, so
the case fails if it no longer reaches that state.

4 Results
=========

Table 4.1 gives the runs.

.. table:: Table 4.1. Runs

   ============================================ =============================================================
   Input                                        Result
   ============================================ =============================================================
   Insert position inverted (copy),             pass, 14 of 14 runs (basic 694 lanes, 1,448 cycles)
   testbench of fce4473, top
   RTL of fce4473, new testbench, top           pass, 14 of 14 runs (basic 852 lanes, 1,588 cycles)
   RTL of fce4473, new testbench, slice         pass, 13 of 13 runs
   Insert position inverted, new testbench,     ``BENCH FAIL cycle 816: tag 01e1 answered status 1 vertex 325``
   top and slice (copy)                         ``data 00010011, expected status 1 vertex 325 data 00000011``
   New testbench with 25 in place of 24 (copy)  ``BENCH FAIL test construction: insert of 24 takes the``
                                                ``tombstone of 8 in slot 0 of bucket 0``
   ============================================ =============================================================

The basic run grew by 158 lanes and 140 cycles, and the bench of all runs
still takes 29 to 30 s.

5 Not checked
=============

Other ways to misplace an inline neighbor were not simulated. By the
reasoning of section 2, one that keeps the set can show only through the
same tombstone order, and the case covers one order of four neighbors in
one pair of buckets.
