=======================================
top-04: Overlapping Fences in the Spine
=======================================

1 Symptom
=========

With 5 um clamp bands and 100 ps scan budgets, global placement met both
clocks with margin, and detailed placement again stopped on a clamp cell of
slice 1::

   flow: 5_global_place clk_core setup 50.2 ps
   flow: 5_global_place clk_dma setup 107.9 ps
   flow: 5_global_place register to register setup 198.4 ps
   [ERROR DPL-0017] cannot place instance g_slice\[1\].u_clamp/_82_.

2 Cause and fix
===============

The core-logic fence reached the north edge of the spine and so covered the
clamp bands of slices 1 and 2 where they cross the middle. The DMA fences
covered the ends of the bands of slices 0, 3, 4 and 7 in the same way. The
global placer spread each group inside its own fence, but the detailed
placer cannot legalize a cell whose rows belong to two exclusive fences.
The clamp bands now take the 5 um of the spine next to each slice row, and
every other fence starts inside them.

The fence boxes before and after the fix are given in the following table
(y in um from the die's south edge; the spine runs from 145.53 to 209.52).

.. table:: Table 2.1. Fence heights in the spine

   ============ ================= =================
   Fence        Before            After
   ============ ================= =================
   dma_west     145.53 to 209.52  150.53 to 204.52
   dma_middle   145.53 to 177.53  150.53 to 177.53
   dma_east     145.53 to 209.52  150.53 to 204.52
   core_logic   177.53 to 209.52  177.53 to 204.52
   clamp bands  5 um at each row  5 um at each row
   ============ ================= =================
