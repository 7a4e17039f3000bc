==========================================
Ullmannite-ASE Interface Specification
==========================================

Ullmannite-ASE keeps the neighbor set of each of 2,048 source vertices free of
duplicate edges. Operations enter on a 256-bit valid/ready stream at the north
edge, two lanes per beat, and responses leave on a second stream beside it.
A 512-bit DMA bus on its own clock crosses the block from west to east.
Every behaviour that verification needs is visible at the ports and in the
configuration registers given here. The internal organization is in the
design specification.

1 Ports
=======

1.1 Top level
-------------

Table 1.1 lists the ports of ``ase_top``. All stream ports are sampled on the
rising edge of their clock. The power-control inputs are asynchronous.

.. table:: Table 1.1. Ports of ase_top

   ================== ===== ====== ========= ===========================================
   Port               Dir   Width  Clock     Description
   ================== ===== ====== ========= ===========================================
   clk_core           in    1      --        Core clock, 1.25 ns
   rst_core_n         in    1      async     Core reset, active low
   op_valid           in    1      clk_core  Operation beat valid
   op_data            in    256    clk_core  Operation beat, lane 0 in bits 127:0
   op_ready           out   1      clk_core  Operation beat accepted when high
   rsp_valid          out   1      clk_core  Response beat valid
   rsp_data           out   256    clk_core  Response beat, lane 0 in bits 127:0
   rsp_ready          in    1      clk_core  Response beat taken when high
   pm_off_req         in    1      async     Power-off request from the regulator
   pm_power_good      in    1      async     VDDS is within range
   pm_ready_off       out   1      clk_core  VDDS may be cut
   clk_dma            in    1      --        DMA clock, 1.00 ns
   rst_dma_n          in    1      async     DMA reset, active low
   dma_i_valid        in    1      clk_dma   DMA beat valid, west edge
   dma_i_data         in    512    clk_dma   DMA beat data, west edge
   dma_o_valid        out   1      clk_dma   DMA beat valid, east edge
   dma_o_data         out   512    clk_dma   DMA beat data, east edge
   scan_en            in    1      --        Scan shift enable
   scan_in            in    38     --        Scan chain inputs
   scan_out           out   38     --        Scan chain outputs
   ================== ===== ====== ========= ===========================================

A beat is transferred on the operation stream at a rising edge of
``clk_core`` at which ``op_valid`` and ``op_ready`` are both 1, and on the
response stream at an edge at which ``rsp_valid`` and ``rsp_ready`` are both 1.
``op_ready`` does not depend on ``op_valid``, and ``rsp_valid`` does not depend
on ``rsp_ready``. While ``op_ready`` is 0 the host may drop ``op_valid`` or
change ``op_data``. Once ``rsp_valid`` is 1, the beat and ``rsp_valid`` hold
until the beat is transferred, except at a core reset or a power fault
(section 6.3).

1.2 Slice
---------

Table 1.2 lists the ports of ``ase_slice``, which the top instantiates eight
times. Every output is driven from a register and has the idle value 0.

.. table:: Table 1.2. Ports of ase_slice

   ================ ===== ====== ===================================================
   Port             Dir   Width  Description
   ================ ===== ====== ===================================================
   clk_core         in    1      Slice clock, gated in the top
   rst_n            in    1      Synchronous reset, active low
   disp_valid       in    2      Lane enables for this slice, bit 0 for lane 0
   disp_lane0       in    58     Dispatch lane 0 (Table 2.3), shared by all slices
   disp_lane1       in    58     Dispatch lane 1, shared by all slices
   disp_credit      out   1      One ingress-queue entry freed
   resp_valid       out   1      Response valid
   resp_data        out   53     Response (Table 2.4)
   resp_credit      in    1      One entry freed in the top's response buffer
   ctl_clear        in    1      Start the directory and inline sweep
   ctl_ready        out   1      Sweep done, operations may be dispatched
   ctl_idle         out   1      Queues, pipeline and in-flight table empty
   scan_en          in    1      Scan shift enable
   scan_in          in    4      Scan chain inputs
   scan_out         out   4      Scan chain outputs
   ================ ===== ====== ===================================================

Dispatch is credit based. After ``rst_n`` is released the top holds 8
credits for the slice's ingress queue, and spends one for each lane that it
enables. The slice pulses ``disp_credit`` for one cycle each time it frees
an ingress entry, at most once a cycle. Both lanes can be enabled for one
slice in the same cycle, and the slice then queues lane 0 ahead of lane 1.
In the other direction the slice holds 4 credits for the top's response
buffer, spends one for each cycle with ``resp_valid`` at 1, and the top
pulses ``resp_credit`` for one cycle each time it frees a buffer entry.

``ctl_ready`` is 0 while ``rst_n`` is 0 and during a sweep. A sweep runs for
256 cycles after ``rst_n`` is released and after each cycle in which
``ctl_clear`` is 1, and ``ctl_ready`` is 0 from the edge after ``ctl_clear``
is sampled until the sweep ends. The top dispatches nothing to a slice whose
``ctl_ready`` is 0. ``ctl_idle`` is 1 when the ingress queue, the pipeline,
the in-flight table and the response queue are empty and no rehash or sweep
is running. Because ``ctl_ready`` can still read 1 in the two edges after
``ctl_clear`` is sampled, the top ignores it for 4 cycles after each pulse.

2 Lane formats
==============

2.1 Operation lane
------------------

Each 128-bit operation lane has the fields of Table 2.1. Lane 0 of a beat is
ordered ahead of lane 1.

.. table:: Table 2.1. Operation lane

   ========= ========= =====================================================
   Bits      Field     Description
   ========= ========= =====================================================
   3:0       opcode    Table 2.2
   15:4      --        Ignored
   31:16     tag       Returned in the response
   63:32     vertex    Source vertex, 0 to 2,047. Ignored for CFG opcodes
   95:64     neighbor  Neighbor value; register address for CFG opcodes
   127:96    data      Write data for CFG_WRITE
   ========= ========= =====================================================

The opcodes are given in Table 2.2.

.. table:: Table 2.2. Opcodes

   ====== ========== ======================================================
   Code   Name       Action
   ====== ========== ======================================================
   0      NOP        Empty lane, no response
   1      INSERT     Add the edge (vertex, neighbor)
   2      DELETE     Remove the edge
   3      PROBE      Test for the edge
   4      CFG_WRITE  Write ``data`` to register ``neighbor[7:0]``
   5      CFG_READ   Read register ``neighbor[7:0]``
   6-15   --         Answered ERROR
   ====== ========== ======================================================

2.2 Dispatch lane and slice response
------------------------------------

The top sends each valid INSERT, DELETE or PROBE lane to the slice
``s = v[2:0] ^ v[5:3] ^ v[8:6] ^ {0, v[10:9]}`` of its vertex ``v``, with the
directory index ``v[10:3]``. The mapping is one to one, so the top rebuilds
the vertex from the slice number and the index. Table 2.3 gives the dispatch
lane.

.. table:: Table 2.3. Dispatch lane

   ========= ========= ================================================
   Bits      Field     Description
   ========= ========= ================================================
   1:0       opcode    1 INSERT, 2 DELETE, 3 PROBE
   17:2      tag       Operation tag
   25:18     index     Directory index ``v[10:3]``
   57:26     neighbor  Neighbor value
   ========= ========= ================================================

Table 2.4 gives the slice response.

.. table:: Table 2.4. Slice response

   ========= ======= ================================================
   Bits      Field   Description
   ========= ======= ================================================
   2:0       status  Codes 1 to 6 of Table 2.6
   18:3      tag     Operation tag
   26:19     index   Directory index
   39:27     live    Live count of the vertex after the operation
   52:40     tomb    Tombstone count of the vertex after the operation
   ========= ======= ================================================

2.3 Response lane
-----------------

Each 128-bit response lane has the fields of Table 2.5. A response beat
carries one or two responses. A lane with status 0 is empty, and lane 1 is
empty whenever lane 0 is.

.. table:: Table 2.5. Response lane

   ========= ======= =====================================================
   Bits      Field   Description
   ========= ======= =====================================================
   3:0       status  Table 2.6
   15:4      --      0
   31:16     tag     Tag of the operation
   63:32     vertex  Vertex of the operation; register address for CFG_ACK
   95:64     data    Table 2.6
   127:96    --      0
   ========= ======= =====================================================

The status codes and the data that goes with each are given in Table 2.6.
For the vertex operations the data holds the live count in bits 12:0 and the
tombstone count in bits 28:16, each after the operation, with all other bits 0.

.. table:: Table 2.6. Status codes

   ====== ========= ================================================ =============
   Code   Name      Meaning                                          Data
   ====== ========= ================================================ =============
   0      --        Empty lane                                       0
   1      ADDED     INSERT stored the edge                           counts
   2      PRESENT   INSERT found the edge already stored             counts
   3      REMOVED   DELETE removed the edge                          counts
   4      FOUND     PROBE found the edge                             counts
   5      ABSENT    PROBE or DELETE did not find the edge            counts
   6      SPILL     INSERT found no room; the set is unchanged       counts
   7      ERROR     Operation rejected by the top, never dispatched  0
   8      CFG_ACK   Configuration operation done                     register
   ====== ========= ================================================ =============

A lane is answered ERROR, and never dispatched, when its opcode is 6 to 15,
when an INSERT, DELETE or PROBE has a vertex of 2,048 or above or a neighbor
of 0xFFFFFFFE or 0xFFFFFFFF, or when a CFG opcode names an address that
Table 3.1 does not list. The ERROR response carries the lane's tag and its
vertex field as received.

3 Configuration registers
=========================

Configuration operations travel in band. The register address is
``neighbor[7:0]`` and bits 31:8 of the neighbor field must be 0. Table 3.1
lists the registers. A CFG_ACK carries the register address in its vertex
field and, in its data field, the register's value after the operation.

.. table:: Table 3.1. Configuration registers

   ======= ========= ====== ========================================================
   Address Name      Access Fields
   ======= ========= ====== ========================================================
   0x00    ID        RO     0x41534501; writes are ignored and acknowledged
   0x01    CONTROL   WO     Bit 0 CLEAR: re-initialize every slice. Reads return 0.
                            A write is acknowledged with 0
   0x02    STATUS    RW1C   Bit 0 FAULT: a power fault occurred since it was cleared
   ======= ========= ====== ========================================================

FAULT is set by a power fault (section 6.3), cleared by a core reset or by a
CFG_WRITE to STATUS with bit 0 at 1, and reads as the value after the write.

4 Operation rules
=================

4.1 Set semantics
-----------------

Each vertex holds a set of neighbors. INSERT of a neighbor that is in the set
answers PRESENT, otherwise it adds the neighbor and answers ADDED, or answers
SPILL when the vertex's storage has no room (sections 4.2 to 4.5 of the
design specification give the exact conditions). DELETE of a neighbor in the set
removes it and answers REMOVED, otherwise ABSENT. PROBE answers FOUND or
ABSENT and changes nothing. The counts in every response are those of the
vertex after the operation.

4.2 Ordering
------------

Responses for one vertex leave in the order in which the operations were
transferred, lane 0 of a beat ahead of lane 1. The order of responses for
different vertices is free, and the host matches them by tag. Two
exceptions apply:

- An ERROR response and the responses of other operations on the same
  vertex are not ordered with each other, in either direction, because the
  top answers an invalid lane without dispatching it.
- A CFG_ACK has no vertex and is ordered by the barrier rule of section 4.3.

The outcome where requests meet on one vertex or resource is given in
Table 4.1.

.. table:: Table 4.1. Conflicting requests

   =========================================== ============================================================
   Case                                        Outcome
   =========================================== ============================================================
   Two lanes of one beat on one vertex         Executed in lane order, lane 1 sees lane 0's result
   Update then probe of one vertex             The probe sees the update, in any later beat or lane
   Two updates on one vertex                   Executed in transfer order
   Probes on one vertex                        Executed in transfer order, not held behind each other
   Operations on a vertex under rehash         Held until the rehash ends, then executed in order
   The insert that starts a rehash             Executed again on the doubled table, then answered
   Rehash needed while its slice rehashes      Held until that rehash ends, then executed again
   CLEAR with traffic                          Section 4.3: older operations finish, younger ones wait
   ERROR lane among valid lanes                Answered at once, may overtake. An invalid lane
                                               transferred after a CFG operation waits for its
                                               CFG_ACK, and one transferred before it is answered
                                               ahead of the CFG_ACK
   Operation during DRAIN, OFF, WAKE, INIT     Not accepted: ``op_ready`` is 0 outside ON
   =========================================== ============================================================

4.3 Configuration barrier
-------------------------

A CFG_WRITE or CFG_READ is a barrier. Operations transferred ahead of it,
including lane 0 of its own beat, are dispatched and must all be answered
by their slices before the packet is applied. Operations transferred after
it, including lane 1 of its own beat, are held in the top until the packet
has been applied and its CFG_ACK has left the top's local response queue,
so the CFG_ACK is transferred ahead of every response of a younger
operation. So an INSERT in lane 1 of a beat
whose lane 0 is CLEAR acts on the cleared set and answers ADDED.

The CFG_ACK is transferred after the responses of every older operation.
A CLEAR additionally waits, after it has been applied, until every slice
reports ``ctl_ready`` at the end of its 256-cycle sweep, and only then is
its CFG_ACK queued. After a CLEAR every vertex is empty and every table
run is free. The ERROR answer of an invalid CFG operation is not a barrier.

4.4 Back-pressure under rehash
------------------------------

Every operation on a vertex under rehash waits in the slice's in-flight
table. So does an insert that needs a rehash while another vertex of the
slice rehashes, with every operation on its vertex behind it. The table
has ``IN_FLIGHT`` entries (8) and the rehashing insert holds one, so 7
waiting operations fill it, and fewer do while other operations of the
slice hold entries. From then until the rehash ends the slice issues no
operation of any other vertex either. Its ingress queue fills, the top runs
out of that slice's credits, and because the top dispatches in order,
``op_ready`` falls and the whole stream stalls. A vertex that receives 7
operations while it doubles a table of N buckets therefore stalls the
stream. Section 4.5 of the design specification gives the rehash time, and
so the rate at which a single vertex stalls the stream. Operations on
vertices that neither rehash nor wait for a rehash do not stall the stream.

5 Resets
========

5.1 Core reset
--------------

``rst_core_n`` is synchronized by two plain flops on ``clk_core`` for both
edges. The core logic is in reset from the second ``clk_core`` edge after
``rst_core_n`` falls to the second edge after it rises. A core reset does the
following:

- ``op_ready`` falls at the second edge after ``rst_core_n`` falls. Beats
  transferred at the first two edges are lost with every operation in flight.
- ``rsp_valid`` falls at the third edge, and a response held under
  ``rsp_ready`` at 0 is lost.
- The power sequencer enters OFF (section 6), which clamps and resets the
  slices, and FAULT clears.
- The DMA feed-through is not affected.

After release the sequencer passes through WAKE, RELEASE and INIT to ON, as
long as ``pm_off_req`` is 0 and ``pm_power_good`` is 1, and ``op_ready``
rises in ON. Every set is then empty. ``rst_core_n`` must stay low for at least
4 ``clk_core`` cycles.

5.2 DMA reset
-------------

``rst_dma_n`` is synchronized by two plain flops on ``clk_dma`` for both
edges. Beats that enter the feed-through from the second ``clk_dma`` edge
after ``rst_dma_n`` falls are dropped, and beats already in it are lost, so
``dma_o_valid`` is 0 from the third edge on. Beats presented at the first two
edges after ``rst_dma_n`` rises are dropped, and from the third edge on they
are passed. ``rst_dma_n`` must stay low for at least 4 ``clk_dma`` cycles. The
core logic is not affected.

5.3 Slice reset
---------------

The top holds each slice's ``rst_n`` low in OFF, WAKE and RELEASE. WAKE runs
the slice clock for 16 cycles with ``rst_n`` low, which is the slice's minimum
reset length with its clock running. Every assertion of a slice's reset also
returns the top's state for that slice to its reset value: 8 dispatch
credits, an empty response buffer and no outstanding operations.

6 Power sequence
================

6.1 States
----------

The slices run on VDDS, which the regulator may cut. The top sequences the
slices through the states of Table 6.1. A core reset enters OFF.

.. table:: Table 6.1. Power states

   ======== =========== ======= ========= ============================================================
   State    Slice clock Clamps  Slice rst Leaves when
   ======== =========== ======= ========= ============================================================
   ON       running     off     released  synchronized ``pm_off_req`` is 1: to DRAIN
   DRAIN    running     off     released  ``pm_off_req`` falls: to ON. Everything drained: to OFF.
                                          If both hold in one cycle, to ON
   OFF      stopped     on      asserted  ``pm_off_req`` is 0 and ``pm_power_good`` is 1: to WAKE
   WAKE     running     on      asserted  after 16 cycles: to RELEASE
   RELEASE  running     off     asserted  after 1 cycle: to INIT
   INIT     running     off     released  every slice reports ``ctl_ready``: to ON
   ======== =========== ======= ========= ============================================================

``op_ready`` can be 1 only in ON. In DRAIN the top keeps dispatching the
operations that it holds. Everything is drained when the top's input buffer,
every slice's queues, pipeline and in-flight table, the response buffers and
the output register are empty, and the top's count of operations outstanding
at each slice is 0, so every accepted operation has been answered and its
response transferred.

6.2 Power-off handshake
-----------------------

``pm_ready_off`` is 1 in OFF whenever the synchronized ``pm_off_req`` is 1,
however OFF was entered, and 0 in every other state. It is driven from a
register, so it follows ``pm_off_req`` three ``clk_core`` edges late, and
falls at the edge that leaves OFF. The regulator may cut
VDDS only while ``pm_ready_off`` and ``pm_off_req`` are both 1, and must
raise ``pm_power_good`` again before it drops ``pm_off_req``. Once dropped,
``pm_off_req`` must stay low until ``pm_ready_off`` has fallen, which takes
at least 4 ``clk_core`` cycles. Otherwise the sequencer can leave OFF on a
stale synchronized request while the regulator cuts VDDS. Both inputs
pass two-flop synchronizers, so the sequencer sees them two ``clk_core``
edges late.

6.3 Power fault
---------------

A synchronized ``pm_power_good`` at 0 in any state other than OFF is a power
fault. The clamps and the slice reset assert at once, the sequencer enters
OFF and FAULT is set. Every operation that has been accepted and not yet
answered is lost without a response, including those held in the top, and
the responses that the top holds are dropped, so ``rsp_valid`` falls at the
edge after the fault is reported. A slice that loses its supply can send
corrupt responses in the two cycles before the synchronizer reports the
fault, so the host must discard every response transferred after
``pm_power_good`` falls until ``op_ready`` rises again while
``pm_power_good`` is 1. Every set is empty after the slices wake. The sequencer leaves OFF
when ``pm_off_req`` is 0 and ``pm_power_good`` is 1, as after any other
entry.

7 DMA feed-through
==================

Each beat presented with ``dma_i_valid`` at 1 appears on ``dma_o_valid`` and
``dma_o_data`` exactly three ``clk_dma`` cycles later, in every power state.
The feed-through needs only ``clk_dma``, and works with ``clk_core`` stopped.
The bus has no back-pressure. ``dma_o_data`` holds its last value while
``dma_o_valid`` is 0. No signal crosses between ``clk_core`` and ``clk_dma``.

8 Test ports
============

``scan_en`` at 1 selects scan shift on both clocks. Chains never mix clocks.
Table 8.1 assigns the scan ports. Slice ``s`` chain ``c`` is top chain
``4s + c``. Flops of synchronizers are on no chain. While ``scan_en`` is 0,
every ``scan_out`` is 0.

.. table:: Table 8.1. Scan chains of ase_top

   ============== ============ =======================================
   scan_in bits   Clock        Chain
   ============== ============ =======================================
   31:0           clk_core     Four chains of each slice
   35:32          clk_core     The top's own core flops
   37:36          clk_dma      The DMA feed-through
   ============== ============ =======================================
