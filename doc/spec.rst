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

   ============================== ====================================================
   Item                           Value
   ============================== ====================================================
   Core clock ``clk_core``        1.25 ns (800 MHz)
   DMA clock ``clk_dma``          1.00 ns, asynchronous to clk_core
   Vertices                       2,048, 256 per slice
   Buckets per slice              1,024 of four 32-bit slots
   In-flight operations per slice ``IN_FLIGHT``, 8
   Hit latency                    9 cycles, 10 for lane 1 of a pair, with the slice's
                                  ingress queue empty and no rehash step waiting
                                  (section 4.7)
   DMA latency                    3 clk_dma cycles
   ============================== ====================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The engine has two clocks, asynchronous to each other. ``clk_core`` runs the
stream interfaces, the top's core logic and the slices, and ``clk_dma`` runs
only the DMA feed-through. No signal crosses between them. Table 2.1 gives
the periods and the clock uncertainty used at sign-off.

.. table:: Table 2.1. Clocks

   ========== ========== ========== ================= ================= ==============================
   Clock      Period     Shift      Setup uncertainty Hold uncertainty  Loads
   ========== ========== ========== ================= ================= ==============================
   clk_core   1.25 ns    10 ns      38 ps             8 ps              Top core logic, eight slices
   clk_dma    1.00 ns    10 ns      30 ps             8 ps              DMA feed-through
   ========== ========== ========== ================= ================= ==============================

Each slice receives ``clk_core`` through a clock gate in the top, which stops
the slice clock while the slice is off. The slices have no other clock.

2.2 Modes
---------

Timing is closed in the three modes of Table 2.2. The slice is timed in
``func`` and ``shift`` only, because it is off in ``sleep``.

.. table:: Table 2.2. Timing modes

   ======= ======= ======== ================ ==========================================================
   Mode    Slices  scan_en  Periods          Paths constrained
   ======= ======= ======== ================ ==========================================================
   func    on      0        1.25 and 1.00 ns All functional paths of both levels and all port budgets
   sleep   off     0        1.25 and 1.00 ns The top alone, with the clamps on and the slice clocks off
   shift   on      1        10 and 10 ns     The scan chains on both clocks
   ======= ======= ======== ================ ==========================================================

In ``sleep`` the clamps hold the slice outputs at 0, and no path from a slice
is timed. The mode covers the streams, the configuration registers, the power
sequencer and the DMA feed-through as they run with VDDS cut. In ``shift``
hold is the binding check, and section 6.4 gives how ``scan_en`` is treated
there.

2.3 Resets
----------

The two external resets are active low and asynchronous at their pins. Each
passes a synchronizer of two plain flops on its clock for its assertion as
well as its release. The raw pin therefore reaches no register that drives a
port or a running neighbor. Registers that need a reset have a synchronous
one, because no ASAP7 scan flop has an asynchronous reset. Table 2.3
summarizes the resets.

.. table:: Table 2.3. Resets

   =========== ============ ============================== ==================================================
   Reset       Clock        Minimum length                 Scope
   =========== ============ ============================== ==================================================
   rst_core_n  clk_core     4 clk_core cycles              Top core logic, and the slices through OFF
   rst_dma_n   clk_dma      4 clk_dma cycles               DMA feed-through
   rst_n       slice clock  16 cycles with the clock on    One slice and the top's credits and buffer for it
   =========== ============ ============================== ==================================================

The edges at which each reset takes effect and ends, and what it loses, are
given in the interface specification, section 5 (Resets). A core reset leaves
the DMA feed-through running, and a DMA reset leaves the core logic running.
The power sequencer in the top drives the slice resets.

Flops of the synchronizers are on no scan chain. The synchronizers of
``pm_off_req`` and ``pm_power_good`` have no reset, so ``pm_ready_off`` keeps
following ``pm_off_req`` through a core reset.

3 Top level
===========

``ase_top`` takes operation beats at the north edge, sends each valid lane to
the slice of its vertex, and merges the slice responses with the top's answers
into response beats. The input, dispatch and merge logic sits in the north
half of the spine's middle, with the response buffers beside it. Each path
across the slice boundary runs from a register through wire and at most a
clamp or a short enable decode into a register. Table 3.1 lists the storage
of the top.

.. table:: Table 3.1. Storage of the top

   ===================== ================== ======================================================
   Store                 Size               Contents
   ===================== ================== ======================================================
   Input register        1 beat             Two lanes with their decode
   Skid register         1 beat             A beat that arrives after the input register stalls
   Dispatch credits      8 x 4 bits         Free ingress-queue entries of each slice
   Outstanding counts    8 x 7 bits         Operations dispatched to each slice and not answered
   Response buffers      8 x 4 x 53 bits    Slice responses, one buffer per slice
   Local queue           4 lanes            ERROR and CFG_ACK answers of the top
   Output register       1 beat             The beat on ``rsp_*``
   Output skid register  1 beat             A merged beat waiting for the output register
   DMA stages            3 x 513 bits       Feed-through data and valid
   ===================== ================== ======================================================

3.1 Operation path
------------------

The input register and a skid register hold one beat each. ``op_ready`` is
registered, so one more beat can arrive after the input register stalls, and
the skid register takes it. ``op_ready`` is the ready register ANDed with the
inverted output of the core reset synchronizer, and no beat is therefore taken
in a cycle in which the core logic is in reset.

Each lane is decoded as the beat enters. The decode sorts the lane into a
vertex operation, a configuration operation, an error or a NOP by the rules
of the interface specification, section 2, and computes its slice, one-hot,
with the slice hash given there. The result is stored with the lane. Only the
credit check and the lane enables then lie between the input register and
the slice input registers.

Dispatch takes the lanes of the input register in order. A vertex lane is
dispatched when its slice has a credit, lane 1 does not go ahead of lane 0,
and both lanes can go in one cycle, to one slice or to two. The two 58-bit
dispatch lanes are driven straight from the input register onto one broadcast
bus that reaches all eight slices, and each slice has its pair of lane
enables (``disp_valid``). The top spends a credit for each enabled lane and
recovers one for each ``disp_credit`` pulse. An error lane is answered by the
top through the local queue and is not dispatched.

``disp_credit``, ``ctl_ready`` and ``ctl_idle`` are registered in the top
behind the clamps, in registers with a reset. An unknown output of a waking
slice therefore cannot reach the credit, barrier or drain logic.

3.2 Response path
-----------------

A slice response leaves the slice from a register, passes the slice's clamps
at its port edge, and is written into the slice's four-entry response buffer
at the spine's middle. The slice holds four credits for this buffer and
spends one for each response. A write therefore cannot find the buffer
full, and the path from the slice pins needs no full check. Each entry loads
through a clock gate enabled by the clamped valid bit. The top pulses
``resp_credit`` when it frees an entry.

The merge serves nine sources, the eight response buffers and the local
queue, in round-robin order, and takes up to two of them in a cycle. It
rebuilds each vertex from the slice number and the directory index, formats
the response lanes and loads the output register, lane 0 first. An output
skid register holds one more beat. The merge fills a beat only while the skid
register is free, so that its decision does not depend on ``rsp_ready``. A
slice answers the operations on one vertex in order and each buffer is read
in order, so responses for one vertex keep their order through the merge.

3.3 Configuration and barrier
-----------------------------

A CFG_WRITE or CFG_READ lane at the head of the dispatch order starts the
barrier of the interface specification, section 4.3. Younger lanes, lane 1 of
the same beat included, stay in the input register. The packet is applied
once all older operations have been answered, which the top sees as all
slices reporting ``ctl_idle``, all outstanding counts at 0 and all response
buffers empty. Its CFG_ACK then enters the local queue, and the younger lanes
are released after it.

A write of CLEAR pulses ``ctl_clear`` to all slices for one cycle, and its
CFG_ACK waits until all slices report ``ctl_ready`` at the end of their
sweep. The barrier ignores ``ctl_ready`` for four cycles after the pulse.
The signal reaches the barrier through a register in the slice and another
in the top, and without the wait its stale value would acknowledge the CLEAR
before any sweep had started.

3.4 Power sequencer, clamps and slice clocks
--------------------------------------------

The power sequencer runs the states of the interface specification, Table
6.1, on ``clk_core``. It decodes the clamp enable, the slice reset, the slice
clock enable and ``pm_ready_off`` from its next state into registers, so
these controls are free of glitches and change at the edge that changes the
state. One set of controls serves all eight slices.

The clamps are AND gates in a wrapper at each slice's port edge, one per
slice output, and each slice output idles at 0. The clamp enable is the
sequencer's isolation control ANDed with the inverse of ``scan_en``, which
lets scan shift through a powered slice while the sequencer holds it
isolated. Each ``scan_out`` of the top is ANDed with ``scan_en`` to keep an
unknown chain value of a waking slice off the ports.

Each slice clock passes a clock gate in the top, the wrapper of ICGx1 with
its SE input tied to ``scan_en``. The sequencer stops the gate in OFF and
runs it in all other states. WAKE therefore clocks the slices for 16 cycles
under reset before the clamps open.

At a power fault the clamps and the slice resets assert at the edge after
the fault is reported. Every store of the top that holds responses is
emptied at that same edge: the eight response buffers, the local queue, the
merge's output and skid registers, and the CFG_ACK that the configuration
barrier holds pending. Nothing is loaded from a store that is being emptied.

3.5 DMA feed-through
--------------------

The feed-through carries the 512 data bits and the valid bit through three
register stages on ``clk_dma`` and VDD, and works in all power states.
Table 3.2 gives the place of each stage along the spine.

.. table:: Table 3.2. DMA stages

   ====== ======================================================== =====================
   Stage  Place                                                    Route to next stage
   ====== ======================================================== =====================
   1      West end of the spine, at the ``dma_i_*`` pins           about 355 um
   2      Spine's middle, in the south half away from core logic   about 355 um
   3      East end of the spine, at the ``dma_o_*`` pins           --
   ====== ======================================================== =====================

The data registers load only with valid, through the clock-gate wrapper. The
load is also blocked in reset, because the edge that clears the valid bit of
stage 3 could otherwise still change ``dma_o_data``.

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
size, so a window is read from all four banks in one cycle. A neighbor is
always stored inside its window, so a probe never reads beyond it. Slot
values 0xFFFFFFFF (EMPTY) and 0xFFFFFFFE (TOMBSTONE) are never neighbors.

Slots of a window are taken in window order, which runs over bucket
offsets 0 to 3 from the home bucket and, within each bucket, over slots 0
to 3.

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
runs at a time in a slice. The rehash engine is busy from the resolve stage
of the insert that starts a rehash (edge 5 of Table 4.3) to the resolve
stage of that insert's run on the doubled table. An insert of another
vertex whose table needs doubling (window full, table below 1,024 buckets,
buddy free) and that resolves in that time gives up its slot, keeps its
in-flight entry and runs again once the engine is free. Its buddy is
checked at that run, so it then starts its own rehash, or answers SPILL if
the buddy has been taken in the meantime, for example by a conversion of
another vertex. Operations on its vertex wait behind it, as on a vertex
under rehash.

The engine works in steps of four old buckets ``4g`` to ``4g + 3``, one in
each bank, for ``g`` from 0 to ``N/4 - 1``. A step starts in an issue
cycle ``t`` in which no operation issues. The four rows are read at edge
``t + 1`` and held from edge ``t + 2`` in the registers of the slot compares,
the rows of new buckets ``i`` are written at ``t + 3`` and those of new
buckets ``i + N`` at ``t + 4``. The step therefore takes the four issue
cycles ``t`` to ``t + 3``, none of which may have been taken by an update
(section 4.7), and the next step can start at ``t + 4``. Four cycles after
the last step, the directory write of the doubled table takes an issue cycle
ahead of every operation, and the insert issues again in the next free issue
cycle, ahead of every other waiting operation.

Operations on other vertices take priority for the issue cycles. A step
that has been ready for 8 issue cycles without starting holds off every
operation until it starts, and it starts in the first issue cycle ``t`` in
which ``t`` to ``t + 3`` are free. The wait before each step is thus at most
8 cycles and then 4 more while the issue cycles taken by earlier updates
pass. Table 4.4 gives the rehash time ``T``, from the issue
of the insert that starts the rehash to its issue on the doubled table. Its
response leaves ``T`` cycles later than that of an insert that needs no
rehash, so after ``9 + T`` cycles at the ports. A further rehash adds its own
time. An insert that waits for the engine answers after the rest of the
running rehash and then its own, each within the bound of Table 4.4,
unless an insert of another vertex that issued before its run starts a
rehash first. It is then deferred again and waits for that rehash as well.
Every rehash doubles a table of at least 4 buckets into buckets that no
table held, so between two CLEARs the 1,024 buckets of a slice allow at
most 256 rehashes with at most 1,024 old buckets in all. No wait exceeds
the sum of their bounds, 4 x 1,024 + 8 x 256 = 6,144 cycles. The bounds assume that the top keeps returning response
credits.

.. table:: Table 4.4. Rehash time of a table of N buckets

   ================================================ ======================
   Traffic on other vertices of the slice           Rehash time ``T``
   ================================================ ======================
   None                                             ``N + 6``
   A probe issued in every free issue cycle         ``3N + 5``
   Any                                              at most ``4N + 8``
   ================================================ ======================

Every operation on the rehashing vertex waits in the in-flight table, which
holds ``IN_FLIGHT - 1`` of them (7) beside the insert, and fewer while other
operations of the slice hold entries. An insert that waits for the engine
holds one entry, and so does each operation on its vertex behind it. A
vertex that receives 7 operations within ``T`` cycles therefore fills the
table. The head of the ingress queue then stalls (section 4.6), so until
the rehash ends the slice issues no operation of any other vertex either
and returns no dispatch credits, and the top stalls the stream. Without
other traffic the vertex stalls the stream at 7 operations in ``N + 6``
cycles, which for the largest rehash (N = 512) is one operation every 74
cycles.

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
0) and the transfer edge of its response, for a probe that finds its
slice's ingress queue empty and no rehash step waiting. Lane 1 of a pair
on one slice issues one cycle after lane 0 and takes 10 cycles. Queued
operations, a waiting rehash step and issue cycles taken by updates or
rehash steps add to these figures.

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

Each issue cycle goes, in this order of priority, to the directory write at
the end of a rehash, to the insert of a finished rehash, to a woken
operation, to the head of the ingress queue and to a rehash step, except
while a waiting rehash step holds off the operations (section 4.5). A held
head moves into the in-flight table even in a cycle in which another
operation issues. Every issued operation holds one of 8 places in the
response queue until its response leaves, and no operation issues while all
8 are held, so the pipeline never stalls.

5 Floorplan and power
=====================

5.1 Slice
---------

The slice is a die of 165.024 x 135.540 um around a core of 162.864 x
133.380 um, routed on M1 to M6.
Its six macros stand in one row along the edge away from the ports, in pairs
that face a shared logic channel. A fakeram macro has all its pins on its
left edge, and the west macro of each pair is mirrored to face them east.
Table 5.1 gives the row from west to east.

.. table:: Table 5.1. Slice macro row, west to east

   ====== ============= =========== ====================
   Place  Macro         Placement   Pins face
   ====== ============= =========== ====================
   1      Bank 0        mirrored    east, channel 1
   2      Bank 1        as drawn    west, channel 1
   3      Inline store  mirrored    east, channel 2
   4      Directory     as drawn    west, channel 2
   5      Bank 2        mirrored    east, channel 3
   6      Bank 3        as drawn    west, channel 3
   ====== ============= =========== ====================

Channels 1 and 3 hold the read registers, slot comparators and write-back
multiplexers of their two banks. Channel 2 holds the issue logic between the
inline store and the directory. The ingress queue, hazard tracker, in-flight
table, run allocator, rehash engine and response queue fill the band between
the macro row and the port edge, and the port registers sit within 20 um of
their pins. The slice exposes VDDS and VSS on M6.

The outline follows from a utilization of 54%, counted as standard cells,
taps and macros over the core. The plan assumed a register-heavy mix of
about 4,000 scan flops at 0.36 um2 and 19,000 other cells at about 0.14
um2, or 23,000 cells at 0.18 um2 on average. The RTL at ``IN_FLIGHT`` 8
synthesized to 30,636 cells (slice-01), 30,630 in signoff-04, and the
routed slice holds 31,562 (slice-14) and 31,543 (signoff-07), 37% more
than planned. They are 3,664
scan flops at 0.36 um2 and 27,898 other cells at 0.097 um2 on average,
mostly small gates, so the cell area stayed 2% under the plan. Table 5.2
gives the planned and measured areas, the measured ones from slice-14 with
the tap count of slice-01.

.. table:: Table 5.2. Slice area

   ================================== ========================== ===========================
   Item                               Planned (um2)              Routed, slice-14 (um2)
   ================================== ========================== ===========================
   5 x fakeram_256x128, 16.72 x 84 um 7,022                      7,022
   1 x fakeram_256x64, 16.72 x 42 um  702                        702
   Standard cells                     4,140 (23,000 at 0.18)     4,049 (31,562 at 0.128)
   Taps and end caps                  130                        84 (2,873 taps)
   Total                              11,995                     11,857
   Core                               22,212 at 54%              21,723 at 54.6%
   ================================== ========================== ===========================

The macro row sets the width. Six macros take 6 x 16.72 = 100.32 um, and
three logic channels of about 20.7 um make the core 162.864 um wide. The
flow fixes the height at first synthesis from the synthesized area, 3,889
um2 of cells, 7,725 um2 of macros and 105 um2 of taps, 11,719 um2 in all.
At 54% that needs 21,701 um2, or 133.25 um at the core width, which is
rounded up to 494 rows of 0.27 um, 133.380 um. The core then holds the 84
um macro row and a 49.4 um logic band, and a margin of 1.08 um on each side
gives the die of 165.024 x 135.540 um. After repair and routing the
utilization is 54.6%, and the cells fill 29% of the area beside the macros
as planned, which leaves room for the 128-bit bank buses. The
specification's limit of 46,000 cells, twice the estimate, leaves the
routed slice of signoff-07 14,457 cells (31%) of margin.

5.2 Top
-------

The top is a die of 709.776 x 355.050 um, routed on M1 to M7, with M8 and
M9 for power only. Four slices stand in a north row (R0) and four in a
south row (MX), each with its port edge facing a horizontal spine 63.99 um
high across the full width. Plain channels run between the slice columns,
along the west and east edges and along the north and south edges, within
the limit of 12 um. Table 5.3 gives the planned outline, which took each
slice block as its core with a margin of about 2 um on each side (169 x
139 um), against the final one, in which each slice stands as its die.

.. table:: Table 5.3. Top outline

   ========================================== ============ ============ ============= =============
   Item                                       Planned W    Planned H    Final W       Final H
   ========================================== ============ ============ ============= =============
   Slice blocks, four across and two high     676          278          660.096       271.080
   Channels between the four columns          30           --           29.808        --
   Channels along the west and east edges     --           --           19.872        --
   Channels along the north and south edges   --           20           --            19.980
   Spine, 237 rows                            --           64           --            63.990
   Total                                      706          362          709.776       355.050
   ========================================== ============ ============ ============= =============

All sizes are in um. The final channels are 9.936 um between and beside
the columns and 9.990 um (37 rows) at the north and south edges. The final
outline takes each slice as its die, whose own 1.08 um margins replace the
planned 2 um, and adds channels along the west and east edges. The final
die is that of the LEF of handoff-01 and of the sign-off figures of top-16.
The planned outline of Table 5.3 is 706 x 362 um. The specification's
limit of 255,600 um2 corresponds to 710 x 360 um, and the die's area of
252,006 um2 is 1.4% under it. Like the slice's, the outline is fixed at
first synthesis.

The top's own logic was estimated at 14,000 cells, and the specification's
limit is twice that, 28,000. Synthesis gave 15,862 cells (signoff-10).
Placement, the clock distribution and repair added 10,505 more, among them
4,325 hold buffers at the clock tree stage and 714 clock buffers, for
26,367 at global route (top-12). With the stream port clock groups of
top-14 the count at global route is 27,335, which leaves 665 cells, 2.4%
of the limit, for the routed ECO. The estimate made no
allowance for hold repair, which the scan paths and the 512 DMA inputs need
against a clock that arrives at about 610 ps. With the tree builder's clock
tree of top-11 the count was 28,531, over the limit. With the delay cells
of section 6.6 the top has 3,003 hold cells instead of 4,958 and 25,263
cells at global route (top-16), which leaves 2,737 cells, 9.8% of the
limit. The routed top of top-16 still holds 25,263 cells at its finish
stage, before the routed ECO, whose repairs add to that count. In
signoff-07 the top held 2,961 hold cells after the clock tree stage,
25,578 cells at global route and 25,628 after the routed ECO, which
leaves 2,372 cells, 8.5% of the limit. The slice views' pin slew limit
(section 6.3) costs about 720 cells more, 26,298 at global route in the
trial top-19. The 458 stream and scan wire repeaters of section 6.7 are
among the 26,615 cells that signoff-10's top held at global route. After
the routed ECO it held 26,625. In signoff-11, with 470 repeaters, the top
held 26,618 cells at global route and at its finish, which leaves 1,382
cells, 4.9% of the limit.

The operation and response streams enter at the north edge over the two
middle columns and run on M7 over the north slices, which route only up to
M6, to the logic in the north half of the spine's middle. The DMA bus runs
along the spine on M4 and M6, because M7 is vertical. The clamps sit in the
spine at each slice's pins, and the scan ports are on the south edge. Each
slice output net has its clamp gate as its only load, with no cell between
the slice pin and the gate. These nets are marked do-not-touch from global
placement on, so placement and every repair pass leave them alone, and the
floorplan check fails when any cell other than a clamp gate reads a slice
output pin.

5.3 Spine tracks
----------------

Table 5.4 counts the horizontal signals that cross the spine just west or
east of its middle. Only the four slices of one half send signals across that
cut, and their scan wires are counted in full as an upper bound.

.. table:: Table 5.4. Signals across the middle of the spine

   ======================================================= ========
   Bus                                                     Signals
   ======================================================= ========
   DMA bus, data and valid                                 513
   Dispatch lanes, 2 x 58 bits, broadcast                  116
   Lane enables, 2 per slice                               8
   Responses, 53 bits and valid per slice                  216
   Credits, ``disp_credit`` and ``resp_credit``            8
   Status, ``ctl_ready`` and ``ctl_idle``                  8
   Shared slice reset, ``ctl_clear`` and clamp enable      3
   Shared clock enable and ``scan_en``                     2
   Scan chains, 4 in and 4 out per slice                   32
   Total                                                   906
   ======================================================= ========

Table 5.5 gives the horizontal tracks of the spine. The pitches are those of
the ASAP7 technology LEF. The spine's M6 carries a VDD and VSS pair of
0.288 um straps, 0.096 um apart, every 5.4 um (Table 5.7), so 64 / 5.4 =
11.85 pairs cross the spine. A pair is 0.288 + 0.096 + 0.288 = 0.672 um
wide. With the 72 nm spacing that wide M6 needs and half of a 32 nm signal
wire on each side, it keeps signal track centres off 0.672 + 2 x (0.072 +
0.016) = 0.848 um, which holds at most 14 of the 84.4 tracks in its period.
The global router derates the routing layers by 25%.

.. table:: Table 5.5. Horizontal tracks of the spine

   ================================== ======== ======== ==========
   Item                               M4       M6       Total
   ================================== ======== ======== ==========
   Track pitch                        48 nm    64 nm    --
   Tracks in 64 um                    1,333    1,000    2,333
   Blocked by straps, 11.85 x 14      --       166      166
   Free tracks                        1,333    834      2,167
   After 25% derating                 --       --       1,625
   Signals of Table 5.4               --       --       906 (56%)
   ================================== ======== ======== ==========

5.4 Bumps and power grid
------------------------

Bumps stand on a 50 um grid. The bump in column c and row r carries VDD when
(c + r) mod 3 is 0, VDDS when it is 1 and VSS when it is 2, so each net has
one bump per 3 x 50 x 50 = 7,500 um2. The top holds 14 x 7 bumps, 33 VDD,
33 VDDS and 32 VSS (check-02). At least one row lies over the 64 um spine,
with about 5 VDD bumps, and VDD reaches the spine's cells mostly from bumps
over the slices.

For IR analysis each bump is modelled as its pad, a set of feed points on
the M9 and M8 straps beneath it, because a single point per bump overstates
the drop in M9. The analysis draws each slice's current from the points of
its M6 pin stripes nearest the slice's centre line.

The static drop on each supply net must stay within 3% of the supply at 1.25
times the peak workload. Drop is linear in current, so at the measured peak
workload, the workload run of section 8, the limit is 3% / 1.25 = 2.4%. The
drops of the two levels add, and the specification's limits share the 2.4%
as Table 5.6 gives.

.. table:: Table 5.6. Static IR drop at the measured peak workload

   ================================================== ======= ===========
   Level                                              Limit   At 0.63 V
   ================================================== ======= ===========
   Slice, from its M6 pins                            0.4%    2.5 mV
   Top, from the bumps to its cells and slice pins    2.0%    12.6 mV
   Total                                              2.4%    15.1 mV
   ================================================== ======= ===========

M8 and M9 carry power only. Each holds a group of three 2 um straps, one
for each net and 1.332 um apart, every 10 um, so five groups fall in a bump
pitch and every 16 um pad covers at least one strap of its own net. The VDDS
strap of every fifth group lies on a bump column or row, and 2 um is the
widest strap that the kit allows on M8 and M9. Outside the slices M7 carries
VDD, VDDS and VSS straps interleaved with its signal tracks. Over each slice
M7 carries only a VDDS and VSS pair every 10.8 um, with one pair astride the
slice's centre line where the analysis draws the slice's current, and drops
VDDS and VSS onto the slice's M6 pins. Table 5.7 lists the grid, with the
pitch between the straps of one net.

.. table:: Table 5.7. Top power grid

   ======================== ============ ================ =========== ===========
   Layer                    Direction    Nets             Width (um)  Pitch (um)
   ======================== ============ ================ =========== ===========
   M1, M2                   horizontal   VDD, VSS         0.018       0.54
   M5                       vertical     VDD, VSS         0.120       5.4
   M6                       horizontal   VDD, VSS         0.288       5.4
   M7 outside the slices    vertical     VDD, VDDS, VSS   0.544       10.8
   M7 over the slices       vertical     VDDS, VSS        0.544       10.8
   M8                       horizontal   VDD, VDDS, VSS   2.0         10
   M9                       vertical     VDD, VDDS, VSS   2.0         10
   ======================== ============ ================ =========== ===========

Table 5.8 gives the current of each net at the peak workload on the
finished top of signoff-10. VSS returns the current of both supplies, and
each slice draws 28.3 mA of VDDS. The VDD figure is derived as the total
less the slices (section 5.5).

.. table:: Table 5.8. Supply currents at the measured peak workload

   ====== ============ ============== ======== ================
   Net    Power (mW)   Current (mA)   Bumps    Per bump (mA)
   ====== ============ ============== ======== ================
   VDD    28.9         45.9           33       1.39
   VDDS   142.7        226.5          33       6.86
   VSS    171.6        272.4          32       8.51
   ====== ============ ============== ======== ================

A strap of width w every p um spreads current like a sheet of R p / w, with
the sheet resistance R of 0.401 ohm/sq on M7, M8 and M9. The M8 and M9 of
each net therefore act as a 2.0 ohm/sq sheet, where one 1.6 um strap of each
net every 50 um gave 12.5 ohm/sq and a top drop of up to 3.5%. Every M7
strap meets an M8 strap of its own net every 10 um, so no M7 run is longer
than 5 um. Table 5.9 gives the resistance of each part of the grid.

.. table:: Table 5.9. Resistance of the grid parts

   ============================================ ===================
   Part                                         Resistance
   ============================================ ===================
   M8 or M9 strap, 2 um                         0.20 ohm/um
   M7 strap, 0.544 um                           0.74 ohm/um
   Slice M6 pin stripe, 0.288 um                1.32 ohm/um
   M1 rail, 0.018 um                            70 ohm/um
   M2 rail, 0.018 um                            46 ohm/um
   V8 array at one M8 and M9 crossing           0.044 ohm
   V7 array at one M7 and M8 crossing           0.078 ohm
   V6 array at one M6 and M7 crossing           1.37 ohm
   ============================================ ===================

Table 5.10 splits the worst drop of each net at the measured peak workload
by part. The drop at a layer is the mean over that layer's nodes near the
worst point, within 5 um for VDD and VSS and above the worst pin for VDDS.
The totals come from the project's own static analysis of the routed top
of signoff-03 with this grid in place of its own and the same cell power
(ir-01), and are not sign-off figures. Their split by part is derived, not
measured, because no run record holds the solver's figures by layer. The
sign-off's IR check of the final layout is the reference.

.. table:: Table 5.10. Worst static drop of the top by part

   ================================================ ========= ========= =========
   Part                                             VDD (mV)  VDDS (mV) VSS (mV)
   ================================================ ========= ========= =========
   Bumps to the M8 and M9 under the point           2.65      5.03      6.35
   V7 and M7                                        0.12      0.59      0.21
   V6, M6 and V5, or V6 and pin stripe for VDDS     1.31      1.95      1.75
   V4 to V1, M2 and M1 rails                        4.55      --        1.37
   Total                                            8.63      7.57      9.68
   Share of 0.63 V                                  1.37%     1.20%     1.54%
   ================================================ ========= ========= =========

The worst VDD point is a cell of the DMA stage at the middle of the spine
(371.7, 176.9 um), the worst VDDS point is the pin of slice 2 (442.4,
276.3 um), and the worst VSS point is a DMA input port buffer at the west
edge (3.8, 172.3 um), 21 um west of the first bump column. The sign-off
analysis of the routed top of top-16 read VDD 1.61%, VDDS 1.20% and VSS
1.70%, up to 0.24% above this estimate and within the top's 2.0%. On the
finished top of signoff-08, built from empty, it read VDD 1.70%, VDDS
1.20% and VSS 1.66%. On the finished top of signoff-10 it read VDD 1.72%,
VDDS 1.20% and VSS 1.59%.

SRAM power for IR analysis is taken as 1.8 mW per 256x128 and 1.1 mW per
256x64, which are estimates. That is 10.1 mW a slice and 80.8 mW for the 48
macros. The kit's SRAM Liberty also states a clock-pin energy of 1.345 pJ an
edge, about 2.2 mW at 800 MHz, and 0.13 mW of leakage, which sign-off would
add to those figures. The flow therefore gives sign-off a run-time copy of
each SRAM view with its power groups removed.

At most 28% of the cells are SLVT. Flops and clock buffers are LVT, and SLVT
cells enter only in timing repair.

5.5 Power at the peak workload
------------------------------

The peak workload is the testbench's workload run of section 8.2, at two
operations a cycle. Its power at SS is 171.6 mW on the finished top of
signoff-10, from the sign-off command, against 172.2 mW on the routed top
of signoff-03. The run spans 3,619 ns, and its energy on the top of
signoff-10 is 621.0 nJ (signoff-10). Table 5.11 gives the power of
signoff-10 by supply net. The slices' figure is the sign-off report's
power of the eight slices, each counted at the 17.84 mW of the slice's own
sign-off. The top's figure is derived as the total less the slices, and
the sign-off command's IR analysis of VDD reads the same 28.9 mW. The
SRAMs in the slice figure are the estimates of section 5.4, so every
figure here is an estimate.

.. table:: Table 5.11. Power at the peak workload by net, SS, signoff-10

   ======= ====================================== =========== ============ ==========
   Net     Load                                   Power (mW)  Current (mA) Share
   ======= ====================================== =========== ============ ==========
   VDD     The top's own cells                    28.9        45.9         17%
   VDDS    Eight slices at 17.84 mW               142.7       226.5        83%
   VSS     Return of both                         171.6       272.4        100%
   ======= ====================================== =========== ============ ==========

Currents are at 0.63 V. By group in the sign-off reports of signoff-10,
the top's 28.9 mW is 20.0 mW of combinational cells, 5.7 mW of registers
and 3.2 mW of clock network. Each slice's 17.84 mW is 1.4 mW of
combinational cells, 3.2 mW of registers, 3.0 mW of clock network and
10.2 mW of its six SRAMs. The SRAMs thus make up 81.7 mW, 48% of the
total, and any change in their estimates moves the VDDS figure by the same
amount.

6 Timing
========

6.1 Corners
-----------

Each mode of Table 2.2 is signed off at the corners of Table 6.1, with the
clock uncertainty of Table 2.1. Cells and nets carry OCV derates of 5%, early
and late. The SRAM macros carry 10%, because their Liberty is typical only
(section 7).

.. table:: Table 6.1. Sign-off corners

   ======= ========================== ======== =============
   Check   Corner                     RC       OCV derate
   ======= ========================== ======== =============
   Setup   SS, 0.63 V, 100 C          maximum  5%, SRAM 10%
   Hold    SS, 0.63 V, 100 C          maximum  5%, SRAM 10%
   Hold    FF                         minimum  5%, SRAM 10%
   Both    TT, ``func`` mode only     --       5%, SRAM 10%
   ======= ========================== ======== =============

The ``func`` mode is also timed at TT, where the clock-pin slew limit of
60 ps applies.

6.2 Port budgets
----------------

Table 6.2 gives the port budgets. They count from the mean clock arrival at
the port registers. Top inputs are driven by a BUFx2_ASAP7_75t_R, and top
outputs drive 10 fF. The scan ports keep 100 ps for the tester, so that
the top has 700 ps to reach the slices' 800 ps budget for ``scan_en`` and
``scan_in``. ``scan_en`` carries its budget on both clocks.

.. table:: Table 6.2. Port budgets

   ============================================ ========== ========== ======== ========
   Ports                                        Edge       Clock      Input    Output
   ============================================ ========== ========== ======== ========
   ``op_valid``, ``op_data``, ``rsp_ready``     north      clk_core   500 ps   --
   ``op_ready``, ``rsp_valid``, ``rsp_data``    north      clk_core   --       560 ps
   ``pm_ready_off``                             north      clk_core   --       560 ps
   ``dma_i_valid``, ``dma_i_data``              west       clk_dma    450 ps   --
   ``dma_o_valid``, ``dma_o_data``              east       clk_dma    --       450 ps
   ``scan_en``, ``scan_in``, ``scan_out`` 0-35  south      clk_core   100 ps   100 ps
   ``scan_en``, ``scan_in``, ``scan_out`` 36-37 south      clk_dma    100 ps   100 ps
   Slice ports on ``clk_core``                  port edge  clk_core   800 ps   800 ps
   ============================================ ========== ========== ======== ========

``rst_core_n``, ``rst_dma_n``, ``pm_off_req`` and ``pm_power_good`` are
asynchronous. Each is bounded by a maximum delay of 1.0 ns to its first
synchronizer flop, and has no hold check.

The constraints refer each port delay to the register whose clock arrival
is nearest the mean (``at_mean_arrival``). Sign-off times one corner a
session and so takes the register nearest that corner's mean. A flow
session with SS and FF loaded takes one register for both, and on
``clk_core`` its arrival lies within 0.1 ps of sign-off's at each corner.
On ``clk_dma`` the three stages have different mixes of LVT and SLVT
clock buffers, and the register taken for both corners stood 11.9 ps
(early arrival) after sign-off's on top-26's finished top, so the DMA
input hold read 11.7 ps better in the flow than in sign-off. From the
routed ECO on, the top's flow widens every port delay by its reference's
worst offset at either corner. With that, the flow read -2.0 ps at
``dma_i_data[42]`` where sign-off read -1.7 ps.

6.3 Slice boundary
------------------

Slice ports get 0.80 ns of input and output delay, 64% of the period. The
slice keeps 0.45 ns for the path between a pin and its port register, which
is ample for 20 um of wire. The top gets 0.80 ns for the path between its
register and the slice pin, and loses part of it to the register, the clocks
and OCV, as Table 6.3 gives. The register figure is that of DFFHQNx2 at SS.
The skew allows for the slice's clock tree, which is built inside the
hardened slice and can only be balanced as a whole.

.. table:: Table 6.3. The top's share of a slice port path

   ======================================================================= ==========
   Item                                                                    Time (ps)
   ======================================================================= ==========
   Top's share, the slice port delay                                       800
   Setup uncertainty                                                       -38
   Clock to output of the launching register, or setup of the capturing    -65
   Skew between the top's register and the slice's port registers          -100
   OCV, 5% of about 1.4 ns of clock and data path not shared               -70
   Left for wire and logic                                                 527
   ======================================================================= ==========

About 0.5 ns is therefore left for wire and a clamp or a decode. The
farthest slice pins lie about 330 um of route from the spine's middle. On M4
with a BUFx4 every 110 um, wire costs about 0.8 ps/um at SS (85 ps a stage),
and the 330 um route takes about 265 ps. Table 6.4 gives the boundary paths
of the top against the 527 ps.

.. table:: Table 6.4. Slice boundary paths in the top

   ============================================ ========================== ======= ======= =======
   Path                                         Logic                      Wire    Total   Margin
   ============================================ ========================== ======= ======= =======
   Response, slice to response buffer           clamp, 45 ps               265 ps  310 ps  217 ps
   Credit and status, slice to top register     clamp, 45 ps               265 ps  310 ps  217 ps
   Lane enable, input register to slice         credit and enable, 100 ps  265 ps  365 ps  162 ps
   Dispatch lane data, input register to slice  --                         265 ps  265 ps  262 ps
   ============================================ ========================== ======= ======= =======

Both levels are also timed flat, with the netlist and parasitics of each
slice, because sign-off times the top against the slice's Liberty view and
does not check that the two budgets meet. Each level's SPEF ends at the
slice's pins, so the 804 nets that cross the boundary are joined into one
net each before the flat run reads them. Without the join the wire between
the top's driver and the loads inside the slice was not timed at all, and
the scan inputs read -20.6 ps of hold at FF on signoff-07's finished top
where they keep +6.2 ps (top-19). The flat run also reports slew, which neither
level sees at a crossing net, because the top's wire ends at the slice pin
and the slice's own constraints drive that pin with a BUFx2.

The slice's timing views give each input pin the kit's 320 ps slew limit,
which the view writer leaves out. Without it the top drove 474 of the
1,016 slice input pins of signoff-07 over 320 ps at SS, worst 903.2 ps on a
dispatch wire, unseen by either sign-off (top-19). The view's checks at a pin are
scalar, so they hold only for the slew with which the slice was timed,
and the flat run stands for the difference.

6.4 Scan
--------

Scan chains never mix clocks, and no chain holds a synchronizer flop or ends
on the first stage of one. Each slice has four chains on its gated
``clk_core``. The top has four chains of its core flops and two of the
DMA flops, on the scan ports of the interface specification, Table 8.1. Each
chain holds at most about 1,300 flops, 13 us of shift at 100 MHz. Table 6.5
gives the chain lengths after stitching (scan-01).

.. table:: Table 6.5. Scan chains

   ================== ========== ======= ================ ===============
   Part               Clock      Chains  Flops            Flops a chain
   ================== ========== ======= ================ ===============
   Slice              clk_core   4       3,664            916
   Top core logic     clk_core   4       3,228            807
   DMA feed-through   clk_dma    2       1,539            769 and 770
   ================== ========== ======= ================ ===============

The flow swaps every flop except the synchronizer stages for a scan flop
before placement and stitches the chains by location after detailed
placement. The ASAP7 scan flop has only an inverted output, so each flop's
QN drives the next flop's SI and a chain inverts at every stage. The flow
writes each chain's length and output polarity to its report, and the
shift simulation compares the shifted pattern against both. The RTL ties
the scan outputs low. Stitching replaces the tie cells, and at the top each
of its own chain ends passes an AND gate with ``scan_en`` on the way to its
port.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so a
shift-mode SDC that sets ``scan_en`` to 1 leaves the registers behind a
clock gate untimed, and the flow would not repair their hold. The flow's
shift-mode SDC therefore leaves ``scan_en`` free. Only the sign-off shift
mode holds ``scan_en`` at 1, and sign-off times the gated registers itself.

6.5 Top clock distribution
--------------------------

The top's clocks are distributed by a structure laid out from the floorplan,
and the tree builder buffers only the nets of registers below it. Every
group of sinks is then brought to one mean arrival at SS by delay buffers
in front of its driver, once on placement parasitics in the clock tree
stage and once more on routed parasitics in global routing. A slice counts
as its clock pin's arrival plus the mean clock latency of its own
registers (182.4 ps at SS on the views of slice-14, slice-15), which the
slice's views stage writes beside its Liberty view. The midpoint of the
Liberty view's clock tree path, 207.3 ps, stands 24.9 ps later because its
latest point is an SRAM clock pin, and balancing against it had clocked
the response buffer entries 25 ps after the slice registers that feed them
(slice-15).

The ``clk_core`` trunk runs from the port down the channel between the two
middle slice columns to the middle of the spine. There it feeds one line
for each slice column and the root of the tree of the top's own registers.
Each slice's clock gate stands at the slice's clock pin, with a clock
buffer between the gate and the pin, and the gates of the north and south
slice of a column share the end of the column's line. The four entry gates
of each response buffer share one driver, and the tree builder buffers
each entry's gated net. The entry drivers on each side of the trunk share
a line that starts beside the root of the register tree, so that an entry
register sits as many buffers down as any other register and keeps its
balance at FF. The registers at the operation and response ports hang on
two trees of their own beside that root, one for the 407 registers that
capture ``op_valid``, ``op_data`` and ``rsp_ready`` and one for the 259 that
drive ``op_ready``, ``rsp_valid`` and ``rsp_data``. The port budgets count
from the mean arrival of the top's registers, so a port register clocked
before that mean loses the difference. Inside the register tree the
dispatch grant registers had been clocked 72 ps before the reference
register, and the operation input path missed setup by 28.4 ps at global
route (top-12). The input-capturing group is
balanced to 20 ps after the mean. An input budget takes the full 5% OCV on
both clock paths, about 60 ps at 600 ps of latency, because the reference
register shares no clock path with the capturing one. With an input delay
of 0 for hold, the inputs keep about 13 ps of hold margin.
The four synchronizer flops of the power control inputs
stand in the channel north of the spine beside their ports, and have a line
of their own from the trunk.

The tree builder can hang a lone register on a distant leaf buffer. In
signoff-08 slice 0's ``resp_credit`` flop stood 80.1 um from its leaf
buffer, whose other eight sinks stood about 95 um to the east, and its
clock pin read 71.3 ps at TT against the 60 ps limit. Of the top's other
clock sinks, 3,220 stood within 30 um of their leaf buffer and 27 between
30 and 60 um (top-20). After the tree is built, every register more than
40 um from its leaf buffer therefore moves to the nearest leaf buffer of
the same tree, which sits as many buffers down, so the move changes its
arrival by the small spread between leaf buffers. Load cells stay where
the tree builder put them. The group balance that follows includes the
moved registers.

The ``clk_dma`` trunk runs from the west port along the spine to its
middle, and a line of the same construction returns from there to each of
the three stages, so that stage 1 at the west end and stage 3 at the east
end, which hold the port registers, are reached alike at every corner. The
valid flop of each stage and the reset synchronizer hang on their stage's
line, with delay buffers for the clock gate and the tree below it.

Repeaters on the trunks and lines stand at most 140 um apart. At SS and
0.63 V a BUFx12 with 140 um of M5 takes about 50 ps, and a lightly loaded
BUFx4 used as a delay buffer about 28 ps.

The top's clock cells are locked from the clock balance of global route to
the end of its incremental route, because in the trial top-17
legalization moved a column line buffer by two rows, the incremental route
took its net onto M2 and M3, and slices 0 and 4 were then clocked at
716.8 ps against a target of 639.1 ps.

Global route balances the groups on its own estimate of the routed clock
nets, which the extraction of the finished top does not follow closely
enough for ``clk_dma``. On signoff-07's finished top its groups spread over
73 ps at SS: stage 1 stood 19 ps before the mean of the clock's sinks,
stage 3 31 ps after it and stage 3's valid flop 54 ps after it, where each
port register must stand within 50 ps (5% of the period). The routed ECO
therefore trims each ``clk_dma`` group on the extracted parasitics to
within 20 ps of the mean by threshold-voltage swaps on the buffers of the
group's own line, which change no wire (section 6.8). On that database 10
swaps from LVT to SLVT left every group within 15.3 ps of the mean, with
worst setup and hold unchanged (top-19). Table 6.6 lists the groups.

.. table:: Table 6.6. clk_dma groups on signoff-07's finished top at SS, from the mean of the clock's sinks (top-19)

   ============================  =======  =============  ============
   Group                         Sinks    Before trim    After trim
   ============================  =======  =============  ============
   Stage 1 clock gate            512      -18.8 ps       -9.9 ps
   Stage 1 valid flop            1        -18.5 ps       -9.6 ps
   Stage 2 clock gate            512      -12.1 ps       -3.2 ps
   Stage 2 valid flop            1        +6.3 ps        +15.3 ps
   Stage 3 clock gate            512      +30.8 ps       +13.0 ps
   Stage 3 valid flop            1        +54.0 ps       +14.1 ps
   Reset synchronizer, stage 1   1        +4.5 ps        +13.4 ps
   Reset synchronizer, stage 2   1        +4.2 ps        +13.2 ps
   ============================  =======  =============  ============

6.6 Hold repair
---------------

Hold is repaired with 10 ps of margin in the clock tree and global route
stages. The routed ECO's swaps take hold to 6 ps, and its resizer adds hold
cells only where less than 2 ps is left (section 6.8). The inputs need most of it,
because their hold budget is an input delay of 0 and takes the full 5% OCV
on both clock paths (section 6.5). Each of the 513 DMA inputs needed about
four BUFx2 cells, and the 2,305 hold buffers of the DMA inputs filled the
strip between the west edge and the slices beside the pins. A detailed
route of the nets inside that strip alone still had 52 markers after its
sixth pass, and cleared them only in a seventh pass of 13 minutes at 3
threads (top-16).

At the top, hold repair therefore runs twice. The first pass may use the
kit's LVT delay cells (HB1xp67 to HB4xp67), which the platform's list of
unused cells bars with every other xp cell, and the resizer then takes
HB4xp67 for its hold cell. The second pass uses the usual buffer for the
paths whose setup slack leaves no room for a delay cell. The slice keeps
the usual buffer alone. Table 6.7 gives the result on the same placed top.
The clock tree stage also put a delay cell on an operation input, where
its setup estimate showed room, and after routing that input missed setup
by 43.9 ps (top-16). The delay cell stood on the pin's own net, because
setup repair at placement had removed the pin buffer of that input. Since
top-17 the top's port nets are held as placed once their buffers stand at
the pins, so hold repair can only put its cells behind the pin buffer, on
the branch that needs them. In the top-17 trial no stream input had a
delay cell in its buffer tree after the clock tree stage.

.. table:: Table 6.7. Hold cells of the top at global route (top-16)

   ==================================== ============ ============
   Figure                               BUFx2 only   HB4xp67 first
   ==================================== ============ ============
   Hold cells                           4,958        3,003
   Hold cells beside the west pins      2,305        769
   Top cells                            27,223       25,263
   West strip route, first pass         1,633        547
   West strip route, fourth pass        72           0
   West strip route, wall time          34 min       9 min
   ==================================== ============ ============

6.7 Slew repair
---------------

The limit is the Liberty's 320 ps at SS. The slice repairs slew to 10%
under it at every stage, and its routed ECO repairs what extraction finds
over it. At the top, the operation and response wires cross the 150 um
from the north pins to the spine in the 10 um channel between the middle
slice columns, packed with neighbours on both sides. Once extracted they
carry far more capacitance than the global-route estimate, which uses the
platform's capacitance per layer, and top-16 ended with 128 pins over the
limit at SS (worst 467.7 ps). Table 6.8 compares a few of these nets with
a random sample of the top's nets.

.. table:: Table 6.8. Wire capacitance at SS, extracted against the global-route estimate (top-16, read in top-17)

   ==================================== ============ ============ ==========
   Net                                  Estimated    Extracted    Wire ratio
                                        wire         net
   ==================================== ============ ============ ==========
   net714 (operation input)             24.5 fF      42.9 fF      1.74
   net15194 (response output)           31.5 fF      52.2 fF      1.64
   net15207 (response output)           32.7 fF      48.7 fF      1.48
   145 of the 150 largest nets, median                            0.90
   61 of 150 random nets, median                                  0.73
   ==================================== ============ ============ ==========

The wire ratio is the extracted net capacitance less its pin capacitance,
over the estimated wire capacitance. The two samples count only nets with
more than 1 fF of estimated wire.

Slew on a resistive wire grows about with its capacitance, so a net that
reads 1.65 times its estimate must be repaired to about 320 / 1.65 = 194 ps,
40% under the limit. The top's global-route repair uses a 30% margin, and
the routed ECO takes what remains. A wider margin would add repeaters to
every other net of the top, whose estimates are already pessimistic.

The drivers of the stream wires are sized apart from that margin. Every
buffer between a stream pin buffer and the spine, the input pin buffers
included, is a BUFx16f from global route on. On signoff-06's extracted top
a BUFx16f in place of a BUFx2 took the far end of a 146 um M7 wire over
the north slices from 375.3 to 211.9 ps. On 151 um of M3 in the channel
the wire's own resistance (about 5.5 kohm) dominates, and the same change
took a lane decode input only from 405.4 to 358.4 ps (top-18).

In signoff-08, with those drivers, 27 pins at the far ends of 16 stream
wires ended over the limit (worst 422.5 ps). Fourteen of the wires ran
145 to 158 um on M3 or M5 in the middle channel, and the one that ran
mostly on M7 over a slice (190 um) still read 322.9 ps, with 48.8 fF of
extracted wire and 105.8 ps of wire delay behind 13.2 ps of driver slew.
The slew at the far end of such a wire is set by the wire alone, and it
grows with the square of the length, so a repeater half way takes it to
about a quarter. Each stream wire whose ends are more than 100 um apart
therefore gets a BUFx6f half way up the north slice row, in the channel
between north slice columns nearest to its ends, and global route
legalizes and routes the repeaters before its repair. A wire whose two
ends lie more than 100 um in all to the side of every channel keeps its
straight way over a slice. On signoff-08's clock tree database the step
placed 219 repeaters, all in the middle channel, and the worst stream load
on a fresh routed estimate fell from 383.7 to 317.0 ps (top-20).

The scan inputs and outputs on the south edge cross the south slice row in
the same way. With the stream wire repeaters in place, the routed ECO of
signoff-09's continuation left 5 pins over the limit at SS, all on the 137
to 144 um wires from the south scan pin buffers to the scan inputs of
slices 5 and 6 (worst 375.1 ps). These wires run on M3 in the channel
beside the slice and on M4 along its port edge to the pin. The scan port
wires therefore take the same rule, with each repeater half way up the
slice row nearest to the wire's pin buffer. A slice pin's place is that of
the pin itself, because the slice's origin is its south-west corner, 136 um
from its scan inputs, and a wire measured to the origin looks short. In
signoff-10, whose global route measured to the origin, the wires into
slices 5 and 6 got no repeater, and 6 pins at SS were over the limit
before the routed ECO (worst ``g_slice[5].u_slice/scan_in[2]`` at
404.4 ps). Measured to the pins, global route on signoff-10's clock tree
database placed 470 repeaters (458 in signoff-10), among them one on each
scan input wire of slices 5, 6 and 7, and ended with setup +1.7 ps, hold
+10.0 ps and no overflow (top-22). In signoff-11, built from empty with
this rule, the routed ECO found one pin over the limit at SS (327.7 ps on
a stream repeater's input), took it under by a cell swap and rerouted no
net. The finished top has no pin over the limit at any corner, worst
302.1 ps at SS on a DMA register input (signoff-11).

6.8 Repair after routing
------------------------

Setup and hold repair at global route time the nets they change on
placement estimates, and the routed estimate of those nets can be far
worse. In signoff-06 setup repair ended at +0.6 ps on its own figures and
the stage then reported -34.0 ps, after hold repair, legalization and the
incremental route. Global route therefore repairs again on the routed
estimate while setup misses 0 ps or hold misses 0 ps, at most twice, and
routes the changed nets after each pass. In top-18 the three passes ended
at -65.3, -14.3 and -5.1 ps.

The first slew repair has the same blind spot. In signoff-08 a placement
buffer drove a 348 um line from the first DMA stage to the other two. The
repair at global route had passed it on placement estimates, a fresh
routed estimate read 441.0 ps and extraction 780.9 ps. At the top the
second pass therefore always runs and repairs slew on the routed estimate
first. On signoff-08's databases it found 128 pins over the 30% margin,
and the stage ended at setup +1.6 ps and hold +10.0 ps with 25,695 cells
(top-20).

The routed ECO repairs by threshold-voltage swaps first. The kit's SLVT,
LVT and RVT masters of a cell have the same pin shapes and differ only in
their implant layer, so a swap keeps every wire. A cell on a failing hold
path is made one step slower, a cell on a failing setup path or driving a
pin over the slew target one step faster. A swap is kept only if the
path's end gains, no path through the cell falls under the other check's
target and no output of the cell goes over the slew target. The capturing
register of a path is never swapped. Table 6.9 gives the targets.

.. table:: Table 6.9. Targets of the routed ECO's swaps

   ==================== ========================= ==========================
   Check                Target                    Reason
   ==================== ========================= ==========================
   Hold, every scene    6 ps                      ECO hold margin (6.6)
   Slew at SS           310.4 ps, 3% under limit  Wires stay as extracted
   Setup at SS          10 ps                     Extraction differences
   ==================== ========================= ==========================

What the swaps leave goes to the resizer (cloned drivers, buffers, and hold
cells where less than 2 ps of hold is left) and then to an incremental
detailed route, which walks every tile of the die however few nets changed. On the routed top of signoff-06 the
swaps took hold from -6.9 to +6.0 ps with 24 cells and setup from -55.9 to
-13.3 ps with 37 cells, in 46 s (top-18).

7 Memory timing
===============

The SRAMs are fakeram macros of the kit, with a synchronous read. Table 7.1
gives the arcs of their Liberty view, which exists only at the typical corner
(TT, 0.7 V, 25 C). The slow and fast corners use these arcs with the 10%
derate of section 6.1, so every timing and power figure that rests on them is
an estimate.

.. table:: Table 7.1. SRAM arcs

   ========================================== ========== ===========
   Arc                                        Liberty    Derated
   ========================================== ========== ===========
   Clock to read data                         218 ps     240 ps
   Setup of address, data, write and enable   50 ps      --
   Hold of address, data, write and enable    50 ps      --
   ========================================== ========== ===========

After the derated read, the setup uncertainty and the setup of a DFFHQNx2,
about 0.9 ns of the period remains for the wire from the macro pins and the
logic behind a read. The 50 ps hold applies at all corners, and the macro
inputs need hold buffers, for which the logic channels leave room.

The kit's behavioural model of these macros ORs each write into the stored
row and drives unknown read data whenever ``ce_in`` is 0. The first would
corrupt stored rows, and the second would carry unknown values into slice
registers in a four-state simulation. The project therefore uses its own
model of each macro, with a plain write and read data held between reads,
in all simulations and at sign-off. Read data in a write cycle is not used
by the design (section 4.1).

8 Verification
==============

8.1 Reference model
-------------------

The specification and a transaction-level reference model in SystemVerilog
come before the RTL. The model applies each lane in transfer order with the
hash, windows, run allocation and rehash rules of section 4, and keeps the
configuration registers, so it predicts the status and counts of each
response. The only status that depends on timing is that of an insert that
waits for another vertex's rehash in its slice, which answers SPILL if its
buddy has been taken before it runs again. The model cannot order that run
against a later allocation in the slice, so the testbench fails a test that
sends one while such an insert waits.

8.2 Testbench
-------------

One self-checking testbench of ``ase_top``, written from the interface
specification and this document, serves both levels. The slice's sign-off
configuration names a slice instance in it, and all eight copies are tested.
The testbench checks each response against the reference model, the order
of responses for each vertex and the barrier rule. It also checks that the
outputs change only at an edge of their clock, and that each DMA beat
leaves three ``clk_dma`` cycles after it entered. Table 8.1 lists its runs,
each selected by the plusarg ``+test=NAME``.

.. list-table:: Table 8.1. Testbench runs
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Content
     - Figures and goals
   * - basic
     - Registers, inline vertices, conversion to a table, slot positions
       kept through a rehash (in every slice, a delete and an insert in a
       bucket whose slot 0 depends on the inline order), invalid and NOP
       lanes, a short random mix over all slices
     - --
   * - growth
     - In every slice: one vertex grown to 1,024 buckets, SPILL with a
       taken buddy, inserts that need a second rehash while the first runs
       (same beat and later, at 4 and 32 buckets) and double their tables
       after it, absent probes and deletes on
       full inline vertices, 253 conversions that fill the runs in
       bit-reversed order, a first free run (56) at the front of that order
       behind a taken run, and a growth whose buddy holds only run 252
     - --
   * - hazard
     - Both lanes of a beat on one vertex, back-to-back updates and probes,
       a hot vertex under rehash, steady probes and steady updates during a
       rehash, each rehash within 4N + 8 cycles a doubling plus 9
     - ``rehash_cycles_under_updates``
   * - latency
     - Probe hits on an idle engine, single lanes and same-slice pairs,
       each exactly 9 cycles, or 10 for lane 1 of a same-slice pair, also
       for a probe behind a probe that an insert holds
     - ``hit_latency_cycles`` at most 11
   * - config
     - CLEAR in either lane amid traffic, STATUS and CONTROL, barriers in
       random traffic
     - --
   * - reset
     - Each reset alone in traffic, both at their minimum length, random
       start states, an access in the first cycle after each reset, no
       response to an operation lost at a core reset, empty sets after it
     - --
   * - power
     - Off request in a full-rate burst, power faults in traffic and in
       DRAIN, core reset and a falling off request in DRAIN, a power fault
       and a core reset with responses held under ``rsp_ready`` at 0, and
       a power fault while a CFG_READ waits for them, with ``rsp_valid``
       low from the fault until a new operation is answered
     - --
   * - workload
     - Two operations every cycle on distinct vertices while all slices
       rehash and the DMA bus toggles
     - ``ops_per_cycle`` at least 2.0, ``dma_latency_cycles`` 3
   * - random
     - Random traffic with a CLEAR, at a varying ``rsp_ready`` rate
     - --
   * - scan_reset
     - A core reset one cycle long in traffic with ``scan_en`` at 1, three
       times, no response to an operation lost at it, empty sets after it
     - RTL only

The scan_reset run drives ``rst_core_n`` shorter than the minimum of
Table 2.3 and holds ``scan_en`` at 1 in functional traffic, so it tests
behaviour outside normal operation. The core reset then ends while the power
sequencer is in OFF, and a response that a slice sent at the first edge of
the reset passes the open clamps. The run checks that the slice reset of the
response buffer drops it. It is the only run that would notice a slice reset
decode in the power sequencer that ignored the core reset for one edge,
because with a core reset of at least 4 cycles the top is still in reset at
that edge. The run is an extra bench of the top's sign-off
configuration and runs on the RTL alone, because ``scan_en`` at 1 shifts the
scan chains of the netlists.

The workload run is the peak workload for power and IR drop. The figures are
printed as ``FIGURE`` lines and judged against the goals of the
specification's limits.

8.3 Protocol models
-------------------

The per-vertex ordering and replay rules of the hazard tracker, the credit
links, the barriers and the power sequence are model-checked in Murphi.
The models were written alongside the RTL, not ahead of it, and the rules
that they settled were then written into the interface specification.
``make model`` runs the models outside CI. The
protocol model document gives their sizes, what they leave out and the rules
that they settled.

8.4 Sign-off
------------

The installed ``signoff`` command is the project's sign-off. Each level has
a sign-off configuration that includes the specification's limits. The
command checks the
testbench on the RTL and the netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in all modes at the slow and fast corners
and in the ``func`` mode at the typical corner,
placement, routing, the power grid, static IR drop, DRC and LVS. Scripts of
the project cover the rest: a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, a
four-state power-down and power-up simulation of the final netlist, flat
timing of both levels, and each target that ``signoff`` does not measure.
Runs that decided something are recorded in runs/, and the README gives what
has been run and what has not.

8.5 RTL freeze
--------------

The RTL is frozen at commit 7fc9488, the last commit that changed rtl/. At
freeze both levels passed the testbench and the mutant check, and coverage
was 100% of lines and branches at both levels (coverage-01). The slice was
routed at the real clock (slice-13). Every later change to rtl/ names its
reason in its commit message, which is a report, a review finding or a
failing test. From freeze on, CI
also runs the coverage check at both levels.
