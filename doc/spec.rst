==========================================
Ullmannite-ASE Design Specification
==========================================

1 Design
========

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, at two operations per
cycle. It is built in ASAP7 at 800 MHz as two hardened levels.

The top level ``ase_top`` is on VDD and is always on. It holds the stream
interfaces, the slice hash and dispatch, the response merge, the
configuration registers, the power sequencer with the slice clamps, and a
512-bit DMA feed-through on its own clock. It instantiates eight copies of
the slice ``ase_slice`` (generate block ``g_slice``, instance ``u_slice``),
which are on the switched supply VDDS. Each slice owns 256 vertices and six
SRAM macros, 48 in all.

The ports, lane formats, registers, ordering rules, resets and power states
are given in the interface specification. This document gives the
organization behind them.

Table 1.1 gives the main figures.

.. table:: Table 1.1. Main figures

   ============================== ===================================
   Item                           Value
   ============================== ===================================
   Core clock ``clk_core``        1.25 ns (800 MHz)
   DMA clock ``clk_dma``          1.00 ns, asynchronous to clk_core
   Vertices                       2,048, 256 per slice
   Buckets per slice              1,024 of four 32-bit slots
   In-flight operations per slice ``IN_FLIGHT``, 16
   Hit latency                    9 cycles, 10 for lane 1 of a pair
   DMA latency                    3 clk_dma cycles
   ============================== ===================================

4 Slice
=======

4.1 Memories
------------

Each slice holds the six single-port macros of Table 4.1. Every macro has a
synchronous read, with read data 218 ps after the clock edge that captured
the address. The read data holds between reads, and the data returned in a
write cycle is not used.

.. table:: Table 4.1. Slice memories

   ============ =============== ================================ ==============
   Macro        Cell            Contents                         Address
   ============ =============== ================================ ==============
   Directory    fakeram_256x64  Directory word of Table 4.2      Vertex index
   Inline store fakeram_256x128 Four neighbors, slot 0 in 31:0   Vertex index
   Bank 0 to 3  fakeram_256x128 Four slots, slot 0 in 31:0       ``b[9:2]``
   ============ =============== ================================ ==============

Bucket ``b`` (0 to 1,023) is row ``b[9:2]`` of bank ``b[1:0]``, so any four
consecutive buckets lie in four different banks.

Table 4.2 gives the directory word. The all-zero word, written by the sweep,
is an empty vertex.

.. table:: Table 4.2. Directory word

   ======= ====== ============================================================
   Bits    Field  Description
   ======= ====== ============================================================
   1:0     mode   0 EMPTY, 1 INLINE, 2 TABLE
   9:2     base   First 4-bucket run of the table; its first bucket is 4 x base
   13:10   size   Log2 of the table size in buckets, 2 to 10
   26:14   live   Neighbors in the set
   39:27   tomb   Tombstones in the table
   63:40   --     0
   ======= ====== ============================================================

4.2 Inline vertices
-------------------

A vertex with at most four neighbors is INLINE. Its neighbors stand in
ascending order in slots 0 to ``live - 1`` of its inline row, and the other
slots are not read. EMPTY behaves as INLINE with no neighbors, and the first
insert makes the vertex INLINE. A delete removes the neighbor and closes the
gap, so the remaining neighbors stay sorted. A vertex whose last neighbor is
deleted stays INLINE with a live count of 0.

An insert into an INLINE vertex that already holds four neighbors, and that
does not find the neighbor among them, converts the vertex. The slice takes
a free 4-bucket run (section 4.4), writes the four rows of the new table in
one cycle, and sets the directory word to TABLE with size 2 and live 5.
The five neighbors are placed in order, the four old ones in ascending
order and then the new one, each in the first EMPTY slot of its window
(section 4.3). Every other slot is written EMPTY. With no free run the insert
answers SPILL and the vertex is unchanged.

4.3 Tables
----------

A table is a run of ``2^k`` buckets (k from 2 to 10) aligned to its size.
The home bucket of neighbor ``n`` in a table of size ``2^k`` is
``h(n) mod 2^k``, where ``h`` is the 10-bit hash

.. code-block:: text

   h(n) = n[9:0] ^ n[19:10] ^ n[29:20] ^ {8'b0, n[31:30]}

The window of ``n`` is its home bucket and the next three, modulo the table
size, so a window is read from all four banks in one cycle. The window is
the probe bound: a neighbor is always stored inside its window. Slot values
0xFFFFFFFF (EMPTY) and 0xFFFFFFFE (TOMBSTONE) are never neighbors.

Slots of a window are taken in window order: bucket offsets 0 to 3 from the
home bucket, and within each bucket slots 0 to 3.

- PROBE compares the sixteen slots of the window and answers FOUND or ABSENT.
- DELETE of a stored neighbor writes TOMBSTONE into its slot, decrements
  live and increments tomb. Otherwise it answers ABSENT.
- INSERT of a stored neighbor answers PRESENT. Otherwise it writes the
  neighbor into the first slot of the window that is EMPTY or TOMBSTONE,
  increments live, decrements tomb if the slot was a tombstone, and answers
  ADDED. With no such slot the insert starts a rehash (section 4.5) or
  answers SPILL.

4.4 Run allocation
------------------

A 256-bit map marks the 4-bucket runs in use. It is cleared by the sweep.
A conversion takes the first free run in bit-reversed order of the run
number: runs 0, 128, 64, 192, 32, 160 and so on, so that the run with index
``j`` in this order is ``bitrev8(j)``. With n tables in a slice, each table
then keeps a free buddy chain of about 1,024/n buckets. First-fit order
would instead hand each new table the buddy of the one before it.

4.5 Rehash
----------

An insert that finds its window full, in a table of ``N = 2^k`` buckets,
doubles the table when k is below 10 and every run of its buddy (the
``N`` buckets at base XOR ``N``) is free. Otherwise it answers SPILL. The
buddy runs are marked in use when the rehash starts, and the doubled table
starts at the lower of the two bases.

The rehash engine visits old buckets ``i`` from 0 to ``N - 1``. It reads the
row, drops tombstones, and writes the two rows that hold new buckets ``i``
and ``i + N``. An entry goes to new bucket ``i + N * b``, where ``b`` is bit
k of ``h(n)``, and to ``i + N * (1 - b)`` if it had wrapped past the end of
the old table (``i`` below its old home bucket). Every entry keeps its slot
position, and every other slot of the two rows is written EMPTY. Each entry
then lies inside its new window. Both rows are in the bank of bucket ``i``.

When the last bucket is written, the directory word takes the new base and
size and a tombstone count of 0, and the insert that started the rehash runs
again on the doubled table. It can start a further rehash. Only one rehash
runs at a time in a slice. An insert of another vertex that needs a rehash
while one runs answers SPILL.

Operations on other vertices take priority for the banks, and the rehash
advances in the cycles that they leave free. Section 4.7 states how the
issue logic bounds the rehash's wait, and the rehash time that follows.

4.6 Hazard tracker
------------------

The in-flight table has ``IN_FLIGHT`` entries. In the issue cycle the
hazard check compares the directory index of the operation at the head of
the ingress queue with every valid entry. An operation issues at once
unless the vertex has an update or rehash in flight or an earlier operation
waiting, and a probe is never held behind a probe. A held operation takes an
entry as waiting, so that operations behind it on other vertices keep
flowing. When the entry ahead of it retires, the oldest waiting operation of
that vertex is woken and issues ahead of the ingress queue. An entry retires
when its bank write has been captured, or when its response is registered if
it writes no bank. The head of the ingress queue stalls while the table is
full.

4.7 Pipeline
------------

An operation moves through the slice pipeline at one stage per cycle. Table
4.3 gives the hit latency between the transfer edge of the operation (edge
0) and the transfer edge of its response.

.. table:: Table 4.3. Hit latency budget

   ===== ======= ==================================================================
   Edge  Level   Work
   ===== ======= ==================================================================
   0     top     input register
   1     slice   decode, slice hash and credit check in the top; slice input register
   2     slice   issue: hazard check, entry allocation; directory and inline read
   3     slice   directory and inline data, inline compare; window rows read
   4     slice   bank data, sixteen slot compares, flags registered
   5     slice   first match and first free slot, status and write-back row registered
   6     slice   response register; directory and inline write
   7     top     response buffer after the clamp; bank write in the slice
   8     top     merge into the output register
   9     port    response transferred on ``rsp_*``
   ===== ======= ==================================================================

An update writes the directory one edge before its bank row, at the edges
that the directory read and the window read of an operation issued four
cycles later would use, so the issue logic leaves that issue cycle empty.
An update therefore costs two issue cycles.
