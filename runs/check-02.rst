==========================================================
check-02: Project Checks of the Final Layout on Bad Inputs
==========================================================

1 Run
=====

The project's own checks of what ``signoff`` does not measure were run on
the databases that exist now and on one bad input each. No routed database
exists yet, so the checks of the final layout were pointed at the placed
databases of both levels (slice-05 and top-06 as rebuilt by the current
flow) by their make variables. The bad inputs were made in the build
folder by short OpenROAD scripts on copies of those databases, and none of
them is kept in the repository.

2 Results on the Placed Databases
=================================

Every check passed on the placed databases, as the following table gives.
These are figures at placement, before the clock tree and hold repair.

.. table:: Table 2.1. Checks on the placed databases

   ================== =========== ========================================= ======
   Check              Level       Figure                                    Exit
   ================== =========== ========================================= ======
   ``check-slvt``     ase_slice   0 of 29,491 cells SLVT (0.0%)             0
   ``check-slvt``     ase_top     0 of 20,600 cells SLVT (0.0%)             0
   ``check-outline``  ase_slice   utilization 53.6%                         0
   ``check-outline``  ase_top     widest channel 9.99 um                    0
   ``bump-sources``   ase_top     33 VDD, 33 VDDS and 32 VSS bumps          0
   ================== =========== ========================================= ======

The feed points were written from the top's power grid stage, with 16
points on the M9 and M8 straps under each bump::

   bumps: VDD  33 bumps,  528 feed points
   bumps: VDDS 33 bumps,  528 feed points
   bumps: VSS  32 bumps,  512 feed points
   bumps: 14 columns x 7 rows written to signoff/ase_top.bumps.toml

The final utilization of the slice is held to 53.0% to 60.0%. The lower
bound is that of the placement check, and the upper one allows three
points for the clock tree and hold buffers above the placement check's
57%.

3 Bad Inputs
============

Each check was seen to fail on the bad inputs of the following table.

.. table:: Table 3.1. Checks on bad inputs

   ================== ====================================================== ======
   Check              Bad input                                              Exit
   ================== ====================================================== ======
   ``check-slvt``     placed slice with 9,209 LVT cells swapped to SLVT      1
   ``check-slvt``     a database that does not exist                         1
   ``check-outline``  placed slice with every second cell removed            1
   ``check-outline``  top with slice 3 moved 4 um west                       1
   ``check-outline``  a database that does not exist                         1
   ``bump-sources``   the slice's database, which has no VDDS net            1
   ``sram-views``     SRAM Liberty cut inside a power group                  1
   ``flat-timing``    synthesized netlists without parasitics                1
   ``flat-timing``    a parasitics folder that holds no SPEF                 1
   ``flat-timing``    a netlist that does not exist                          1
   ================== ====================================================== ======

The lines that each check printed were these::

   slvt: FAIL ase_slice SLVT share 30.0%, limit 28.0%
   slvt: FAIL no database build/checks/faults/none.odb
   outline: FAIL  utilization 44.9% within 53.0% to 60.0%
   outline: FAIL  channel 13.99 um at x 696.1 um
   bumps: FAIL no net VDDS
   sram_liberty: a power group is not closed at the end of the file
   flat: FAIL shift FF no parasitics build/checks/faults/FF.spef
   flat: FAIL no netlist build/checks/none.v

The flat timing was run on the synthesized netlists of both levels with
ideal clocks and without parasitics. It failed on hold, as it must before
hold repair, and printed these lines among others::

   flat: FAIL func SS setup wns -33.8 ps tns -36802.1 ps, no parasitics
   flat: FAIL func FF hold wns -15.2 ps tns -17695.2 ps, no parasitics
   flat: pass shift SS setup wns 961.0 ps tns 0.0 ps, no parasitics

The setup miss lies inside slice 0, on the unrepaired enable of the ingress
queue, which placement repairs. A first version of the flat script stopped
on the sleep mode's ``set_disable_timing`` of whole slices, which sta
refuses on hierarchical instances (Error 430). The script now disables the
leaf cells of each slice instead.

4 Not Checked
=============

Flat timing with parasitics was tried in one session (func at SS) on the
netlists that ``signoff`` exported from the placed databases, with SPEF
estimated from placement and without a clock tree, so its slacks mean
nothing. The session read the eight slice SPEFs by their instance paths and
took 10 minutes on two threads, so the six sessions of a whole run take
about an hour. Of the 913 drivers without parasitics, none had a load (the
unused lane bits, the open scan inputs and gates whose outputs drive
nothing). The 779 drivers of nets that cross a slice's pins are only partly
annotated, because each level's SPEF ends at those pins. These are counted
and not judged::

   flat: func SS linked 8 slices, 256576 leaf instances
   flat: func SS 779 drivers into slices partly annotated

In flat timing the mean clock arrival that the port budgets count from
includes the slices' registers, whereas the top alone counts only its own.
No check has met a miss on a final database yet, since none exists, so
signoff/pending holds no row of these checks.
