=====================================================
top-13 and top-14: Port Buffers, Port Clock Groups
=====================================================

1 Run
=====

The synthesized and scan-inserted top of top-11 (the same netlist,
floorplan and grid as top-12, on the views of slice-13) was taken from
global placement through global routing with the stage scripts of commit
1e8e4a5, by openroad at 4 threads in a working build. Three versions were
run. Version A kept top-12's placement and only gave the stream port
registers a clock tree of their own. Version B (top-13) added the port
buffers at their pins, the slices counted at their registers' mean clock
latency and the second balance on routed parasitics. Version C (top-14)
added a 20 ps offset for the registers that capture the stream inputs.
The grid is the one of top-12, and no version was routed in detail.

2 Causes
========

In top-12 the operation input path missed setup by 28.4 ps at global
route. Its report showed three causes::

   500.0 1128.3 ^ input external delay
   177.4 1305.7 ^ op_data[160] (in)
    55.4 1361.1 ^ input824/Y (BUFx4_ASAP7_75t_SL)

The input buffer stood about 150 um inside the die, near the decode logic,
so the port's driving cell (BUFx2) drove the whole wire. The input delay
counts from the reference register at the mean clock arrival, an entry
register at 628 ps, while the dispatch grant register captured at 556 ps.

Version A gave the 666 stream port registers a tree of their own, balanced
at the clock tree stage like every other group. At global route the port
registers still captured at 554 ps and the path missed by 65.2 ps. The
group balance runs on placement parasitics, and on the routed clock nets
the entry groups came out about 80 ps later than the others.

The slice counted in the balance as its pin's arrival plus the midpoint of
its Liberty view's clock tree path, 207.5 ps. That path ends at an SRAM
clock pin, and the mean latency of the slice's registers is 182.5 ps at SS
and 116.4 ps at FF (slice-15 found the difference). Every entry register
was therefore balanced 25 ps after the slice registers that feed it, which
matches the hold miss at the slice boundary in signoff-03 (-24.7 ps at SS,
-21.5 ps at FF).

Part of the remaining loss is OCV. The reference register shares no clock
path with the capture register in an input delay, so both clock paths of
about 600 ps take the full 5% derate, about 60 ps in all.

3 Fix
=====

- Every port buffer of the top is placed at its pin before repair
  (5_global_place.tcl), and repair buffers the wire behind it. op_data now
  crosses the channel through three buffers in 144 ps instead of 232 ps to
  the first gate.
- The stream port registers sit on two trees of their own, one for the
  registers that capture ``op_valid``, ``op_data`` and ``rsp_ready`` (407)
  and one for those that drive ``op_ready``, ``rsp_valid`` and ``rsp_data``
  (259).
- The slice's views stage writes the mean clock latency of its registers
  beside each Liberty view, and the top counts a slice at that figure.
- Global routing brings every group to one mean arrival again on routed
  parasitics, with the groups kept in the database by the clock tree stage.
- In version C the input-capturing registers are clocked 20 ps after the
  mean. With an input delay of 0 for hold, these inputs keep about 13 ps of
  hold before the hold buffers.

After the second balance every ``clk_core`` group lies within 617.9 to
641.4 ps at SS in version C::

   flow: 9_global_route clk_core pass 1 target 631.2 ps, earliest group 598.7 ps
   flow: 9_global_route clk_core port_inputs                              mean 641.4 ps
   flow: 9_global_route clk_core port_outputs                             mean 627.5 ps

4 Results
=========

Table 4.1 compares the runs at global routing, all at SS for setup and the
worse of SS and FF for hold. Cells are the top's own.

.. table:: Table 4.1. Global route figures

   ============================ ========= ========= ========= ========= =========
   Item                         top-12    A         B, top-13 C, top-14 Limit
   ============================ ========= ========= ========= ========= =========
   Setup, clk_core (ps)         -28.4     -65.2     -20.4     -25.3     0
   Setup, clk_dma (ps)          +55.8     +45.8     +9.0      +2.1      0
   TNS (ps)                     -242.8    -597.8    -201.3    -107.1    0
   Hold (ps)                    +2.1      +6.1      +4.0      +7.4      0
   Hold buffers at the tree     4,325     n/r       4,924     4,894
   Cells                        26,367    26,991    27,265    27,335    28,000
   Overflow                     0         0         0         0         0
   ============================ ========= ========= ========= ========= =========

In version C no stream port path is among the failing ones. The worst path
is internal to the merge, from a response buffer's read select register to
an output data register (1,083 ps of data path), which the repair after
detailed routing has to take. The DMA margin fell to +2.1 ps, on the path
from the DMA reset synchronizer at the west end to the clock gate of stage
3 at the east end, because the second balance moved the synchronizer later.

5 Not done
==========

Versions B and C were not routed in detail, extracted or signed off, and
the slices were not rebuilt. The hold buffers, mostly on scan inputs and
the DMA inputs, did not fall: they come from clock latency and 5% OCV that
the balance does not reduce. The figure for version A comes from a working
build whose stage log holds two attempts, and only its global route
figures are kept here.
