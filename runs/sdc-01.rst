===============================================
sdc-01: Early Sign-Off of the Slice Constraints
===============================================

1 Run
=====

``signoff run --early`` was run on the placed slice, first with the project's
``signoff/ase_slice.toml`` as it stands and then with a trial configuration
in the build folder. The trial adds the two slice modes and the slice's port
budgets, which the project's configuration will need (the slice's port
limits are not locked).

2 Results
=========

With the project's configuration only the functional constraints of
``designs/ase_slice.json`` are read, so the scan constraints are missing and
no port entry gives the slice's budgets::

   FAIL  sdc          7 of 11 items passed
           fail input_delay/func: ctl_clear, disp_lane0[0], disp_lane0[10] and 118 more: no [[timing.port]] gives input_ns
           fail driver/func: clk_core, scan_en: no set_driving_cell for both edges, min and max
           note: [[timing.clock]] shift matches no mode
   FAIL  constrained  10 of 12 items passed
           fail input_delay/func: 1 inputs have no set_input_delay: scan_en

The clock had no driving cell. The constraints now drive ``clk_core`` from
the ICGx1 of the top's clock gate, except in the session that writes the
timing views, which sets ``flow_timing_view`` because a clock driver would
enter every arc of a view. The trial configuration lists these modes:

.. table:: Table 2.1. Slice modes of the trial configuration

   ====== ===================================================================
   Mode   Constraint files, in order
   ====== ===================================================================
   func   ase_slice.func.sdc, ase_slice.scan.sdc
   shift  ase_slice.shift_enable.sdc, ase_slice.shift.sdc, ase_slice.scan.sdc
   ====== ===================================================================

Its port entries give 0 to 0.8 ns each way, a BUFx2_ASAP7_75t_R driver and
5 fF for ``disp_*``, ``resp_*``, ``ctl_*``, ``rst_n`` and ``scan_*``, and
ICGx1_ASAP7_75t_L for ``clk_core``. A single ``*`` entry does not serve,
because a later entry cannot change the driver. With it the run reached the
best verdict of an early run::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: 4205 scan pins have no driver yet, which only an early run allows
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL ase_slice (not signed off): 5 passed

3 Not checked
=============

An early run judges no slack, reference pins or what a port delay counts
from. The open SI pins are allowed only until the chains are stitched.
