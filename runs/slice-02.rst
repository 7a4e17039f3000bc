=============================================
slice-02: Macros Overlapping on the Site Grid
=============================================

1 Symptom
=========

The second slice run placed with +27.9 ps of setup slack, and the floorplan
check failed on the macro row::

   FAIL  inline backs onto the pair before it (-0.03 um)
   check_floorplan: 1 failed

2 Cause and fix
===============

The floorplan rounded each macro's west edge to the site grid on its own.
The macros are 16.72 um wide, which is not a whole number of 0.054 um sites,
so the inline store, whose back abuts bank 1, was rounded 0.03 um into it.
Each macro now starts on the first site at or after the east edge of the
macro before it, and the channel is reduced by six sites so that the row
still fits the core. A back-to-back gap is then under one site.

The macro row before and after the fix is compared in the following table.

.. table:: Table 2.1. Macro row of the slice-02 outline

   ============================== =========== ==========
   Item                           Before      After
   ============================== =========== ==========
   Inline store against bank 1    -0.030 um   +0.020 um
   Bank 2 against the directory   +0.020 um   +0.020 um
   Channel width                  22.74 um    22.63 um
   Setup slack at placement       +27.9 ps    +9.3 ps
   ============================== =========== ==========

The setup figure after the fix comes from the next run (slice-03), whose
worst path was again ``scan_en`` into the SE pins. Its change reflects the
moved macros, not the fix itself.
