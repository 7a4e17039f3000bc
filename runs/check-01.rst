===========================================================
check-01: Floorplan Check on a Database with a Turned Macro
===========================================================

1 Run
=====

``scripts/check_floorplan.tcl`` was run on a copy of the placed slice in which
bank 1 was turned to MY, so that its pins face away from bank 0. The copy was
made in the build folder by ``setOrient MY`` on the macro and written with
``write_db``. The check was then run on the untouched database and on a
missing file.

2 Results
=========

The check reported the turned macro, the channel it closed and the cells
that now lie under its halo, and exited with status 1::

   FAIL  no cell within 2.0 um of a macro (3718 found)
   FAIL  bank1 orientation MY, expected R0
   FAIL  bank1 faces its pair across a 5.06 um channel
   FAIL  inline backs onto the pair before it (16.740 um)
   check_floorplan: 4 failed

The three cases are summarized in the following table.

.. table:: Table 2.1. Floorplan check outcomes

   ============================== ============= ===========
   Database                       Items failed  Exit status
   ============================== ============= ===========
   Placed slice as built          0             0
   Bank 1 turned to MY            4             1
   Missing file                   1             1
   ============================== ============= ===========

A crash of OpenROAD also exits non-zero, and ``make slice-check`` and
``make top-check`` stop the check after ten minutes.
