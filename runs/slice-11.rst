=======================================
slice-11: SRAM Pins Off the M4 Tracks
=======================================

1 Symptom
=========

Detailed routing of the slice stopped in its first iteration, at 20% of the
die, on 12 nets of the inline SRAM, one in each routing box along the
SRAM's pin edge::

   Failed to find a path between pin u_inline/u_sram/u_macro/rd_out[2] and source aps:
   ( 322 366 4 ) (Idx) / ( 72012 47880 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_inline/read_row\[2\] in worker of routeBox ( 71820 47880 ) ( 75810 51870 ).

The router had also warned that no track passes through the center of any
SRAM pin (DRT-0419, on every pin of every SRAM).

2 Cause and fix
===============

The SRAM pins are 24 nm high M4 shapes, and their centers lie 60 nm plus a
multiple of 288 nm above the macro's lower edge. The SRAMs stand flush with
the north core edge at y = 50.460 um (the directory SRAM at 92.460 um), so
every pin center lies 12 nm off the platform's M4 tracks (offset 12 nm,
pitch 48 nm). The router's pin access then found no planar access point on
any SRAM pin, only vias up to M5. At the inline SRAM an M5 track runs inside
the pin column (x = 72.012 um), so all of its access vias land on that one
track, and the nets could not leave it.

A thin M5 obstruction along each SRAM pin edge was tried first and changed
nothing. The global route stage now moves the M4 track grid onto the SRAM
pin centers (offset 24 nm, same pitch), after checking that every SRAM pin
on M4 gives the same offset. The floorplan and the placement are unchanged.

3 Figures
=========

The router's pin access on the global-route database, with the M5
obstruction in place, before and after the track move is given in the
following table.

.. table:: Table 3.1. SRAM pin access (pin_access on 9_global_route.odb)

   ============================== ============ ============
   Item                           M4 at 12 nm  M4 at 24 nm
   ============================== ============ ============
   Macro access points generated  10,896       940
   Valid planar access points     0            940
   Valid via access points        940          0
   Pins without access            0            0
   ============================== ============ ============

4 Not checked
=============

The tracks are moved in the slice alone. The top's slice pins lie on M5
along the slice edge, and the top's M5 tracks are not aligned with them,
because the slice columns stand 6 nm apart modulo the track pitch.
