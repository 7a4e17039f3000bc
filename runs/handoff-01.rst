===============================================
handoff-01: Hand-off Views of Both Levels
===============================================

1 Run
=====

``make handoff`` used to copy only the top's files and the slice's views
into one folder. It now writes each level's views from its final database
into a folder of its own. The new stage script ``flow/13_handoff.tcl``
writes the top's LEF and Liberty one corner a session, as
``12_views.tcl`` does for the slice, and the SDC of every sign-off mode.
``12_views.tcl`` was left unchanged, because its content enters the hash
of the top's clock tree stage and an edit would rerun the top from there.

The run used copies of two finished builds in a build folder of its own:
the slice of slice-14 and the top of signoff-03, which was finished on the
views of slice-13. The two slice LEF views are identical. The hash files of
the copies did not line up with the current flow scripts, which changed
after both builds, so make was told not to rebuild the two databases::

   make FLOW_THREADS=2 -o build/flow/slice/views/ase_slice.lef \
     -o build/flow/top/11_finish.odb handoff

The run took 20.9 minutes at 2 threads. It also streamed the top's GDS,
which signoff-03 had failed to write, from the DEF of signoff-03 and the
GDS of slice-14::

   flow: ase_top gds with 162 cells, 0 errors

2 Views
=======

Each mode's SDC is read at the mode's sign-off corners and written back by
``write_sdc``, so the port budgets name their reference register directly
and the files do not depend on the sign-off command's SDC library. Table
2.1 gives the files written.

.. table:: Table 2.1. Hand-off files of handoff-01

   ================ ================================================ ============
   Level            Files                                            Size
   ================ ================================================ ============
   ase_slice        GDS, LEF, slow, typical and fast Liberty,        138 MB
                    netlist, SPEF, func and shift SDC
   ase_top          GDS, LEF, slow, typical and fast Liberty,        376 MB
                    netlist, SPEF, func, sleep and shift SDC
   ================ ================================================ ============

``sha256sum -c SHA256SUMS`` passes in both folders. The shift SDC holds
``scan_en`` at 1 and the sleep SDC disables the eight slice instances, as
the source files do.

3 Read-back
===========

Each level's netlist, SPEF and mode SDC were read back into OpenSTA with
the SS cell libraries, the top with the slice's hand-off Liberty, and
timed at SS. Table 3.1 compares the worst slacks with the sign-off runs.

.. table:: Table 3.1. Hand-off views timed at SS against sign-off

   ============================== ================ ================
   Item                           Read-back        Sign-off
   ============================== ================ ================
   Slice setup, func              +36.7 ps         +37.0 ps
   Slice hold, shift              +25.0 ps         +25.0 ps
   Top setup, clk_core, func      -40.5 ps         -40.6 ps
   Top setup, clk_dma, func       +33.4 ps         +33.4 ps
   Top hold, func                 -24.6 ps         -24.7 ps
   Top setup, sleep               -40.6 ps         -40.6 ps
   Top hold, sleep                +18.5 ps         +18.5 ps
   Top hold, shift                +26.3 ps         -24.1 ps
   ============================== ================ ================

The slice's figures are those of slice-14, the top's those of signoff-03.
The top's shift mode differs because its SDC holds ``scan_en`` at 1, as
the sign-off mode does, and OpenSTA passes no clock edge through a clock
gate whose SE is held at 1. The read-back therefore left 7,050 endpoints
behind clock gates unconstrained, among them the response buffer entries
that hold the sign-off miss, while the sign-off command times them
itself. A user of the shift SDC in OpenSTA gets the same gap.

The top's three Liberty views and both LEF views were read into OpenROAD
without an error. The LEF gives the top as 709.776 x 355.050 um with 1,629
pins and the slice as 165.024 x 135.540 um with 190 pins.

4 Failure
=========

The mode session stops when its constraint list or its corner list is
empty. Run with ``FLOW_SDC`` empty on the slice, it ended with status 1
and wrote nothing::

   Error: 13_handoff.tcl, 59 handoff: mode func has no constraint files or no corners

5 Not checked
=============

No hand-off view of top-12 exists, because top-12 has no finished
database. DRC and LVS were not run on the top's GDS. Hold at FF was not
read back, and the top's Liberty was not compared with a flat timing run.
