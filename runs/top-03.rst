=========================================
top-03: Clamp Fences Too Thin to Legalize
=========================================

1 Symptom
=========

With the fences in place, global placement finished short of both clocks,
and detailed placement stopped on a clamp cell::

   flow: 5_global_place clk_core setup -123.3 ps
   flow: 5_global_place clk_dma setup -98.4 ps
   [ERROR DPL-0017] cannot place instance g_slice\[1\].u_clamp/_86_.

2 Cause and fix
===============

Each clamp fence was a band of 3 um along the slice's port edge, and the
first micron of it lies in the slice's row keep-out, which left too few
rows for the clamp cells and their taps. The bands are now 5 um.

The worst paths ran from ``scan_en`` through a clamp at the far end of the
spine to ``scan_out`` and into the DMA stages' SE pins, with 300 ps of
budget at each scan port. These paths matter only in shift at 10 ns, but
the flow times them at the functional period so that shift gets hold
repair. The scan ports now take 100 ps each way, which still leaves the
top 700 ps to meet the slices' own 800 ps budget for ``scan_en`` and
``scan_in``.

The change is summarized in the following table.

.. table:: Table 2.1. top-03 settings before and after

   ============================== ========= ========
   Item                           Before    After
   ============================== ========= ========
   Clamp fence height             3 um      5 um
   Scan port delay, top           300 ps    100 ps
   Worst setup at 5_global_place  -123.3 ps top-04
   ============================== ========= ========
