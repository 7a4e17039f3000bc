=========================================
top-05: Clamp Fences Without Convergence
=========================================

1 Symptom
=========

With the clamp bands separate from the other fences, global placement
spread the DMA and core-logic groups normally, but the clamp groups stayed
far above the target overflow after 1,830 iterations::

      1830 |   0.8330 |  6.548601e+05 |   +0.01% |  3.52e-10 |  (clamp3)
      1830 |   0.6115 |  6.548601e+05 |   +0.01% |  1.55e-09 |  (clamp4)
      1830 |   0.7670 |  6.548601e+05 |   +0.01% |  9.58e-10 |  (clamp7)

The run was stopped there. The earlier run with 3 um bands (top-03) had
reached the end of global placement, but left cells that could not be
legalized.

2 Decision
==========

Each clamp band held 62 cells in a strip of about 14 rows along 165 um,
with the first micron lost to the slice keep-out. The clamps now have no
fence. Every input of a clamp comes from the pins of its own slice, so the
placer draws the clamps to the port edge, and the other fences keep 5 um
clear along both slice rows for them and for the drivers of the slice
inputs.

The outcome is given in the following table.

.. table:: Table 2.1. Spine fences after top-05

   ============ ======================================
   Fence        Placement
   ============ ======================================
   dma_west     west end of the spine, 14 um wide
   dma_middle   middle of the south half, 60 um wide
   dma_east     east end of the spine, 14 um wide
   core_logic   middle of the north half, 240 um wide
   clamps       no fence, drawn by their slice pins
   ============ ======================================
