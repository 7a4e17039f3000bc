=============================================
signoff-03: First make signoff of Both Levels
=============================================

1 Run
=====

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` ran on a clone of commit
85ad941. Its build folder was a copy of the working build, so make reused
every stage whose content hash was unchanged: the slice of slice-13 and the
top of top-11 up to global routing. It did not begin from an empty build.
The run routed, finished and extracted the top, ran a full ``signoff run``
of each level and the project's checks, and took 300.7 minutes::

   signoff: failed: top-gds signoff-slice bump-sources-check signoff-top flat-timing

The four-state benches on the final netlists were not among the steps of
that commit's ``make signoff``. They were run afterwards on the same build
with ``make fourstate-netlist-reset fourstate-netlist-power``, and the
Makefile now includes them.

2 Results
=========

The following table gives each step and its outcome.

.. table:: Table 2.1. Steps of signoff-03

   ====================== ============================================================
   Step                   Outcome
   ====================== ============================================================
   Top routing            0 router violations, 0 antenna violations
   Top finish             setup -40.6 ps, hold -21.5 ps after extraction (flow)
   Top GDS                failed, duplicate macro ase_slice
   signoff, ase_slice     SIGNOFF OPEN, 27 passed, open: electrical (slew, pending)
   Bump feed points       failed, the committed file named the die as 710.046 um wide
   signoff, ase_top       SIGNOFF FAIL, 22 passed
   Scan shift             pass, 4 slice chains and 38 top chains
   Four-state, RTL        pass, reset and power cycle
   SLVT share             pass, 0.5% slice, 1.0% top
   Outline and channels   pass, widest channel 9.99 um
   Flat timing            failed in func mode
   UPF check              pass
   Four-state, netlists   reset failed with 2 errors, power not run
   ====================== ============================================================

The top's sign-off run ended::

   SIGNOFF FAIL ase_top (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

It passed lock, size, structure, design, equivalence, bench, coverage,
gate-level simulation, RTL, mutants, macros, grid, placement, crossings,
parasitics, corners, power (172.2 mW with each slice at 17.84 mW),
exceptions, constrained, sdc, routing and goals.

3 Failures
==========

The failures are given by class.

- Layout flow. KLayout read every LEF file next to the top's DEF, among
  them the top's own copy of the routed slice view, and refused it as a
  duplicate macro, so the top had no GDS and DRC and LVS could not run. The
  DEF reader now reads only the technology's LEF files (commit 73b44a6),
  and the same DEF then streamed with 0 errors. The committed bump file
  named the die of top-09 in its header and was regenerated.
- Timing. Setup -40.6 ps at SS on ``op_data[189]`` into a dispatch grant
  register, 25 endpoints. Hold -24.7 ps at SS and -21.5 ps at FF from slice
  response pins into the response buffer entries, 43 and 89 endpoints.
  This is the tree builder's clock tree of top-11, which top-12 replaces.
- Electrical. 104 pins over the 320 ps slew limit at SS, worst 463.2 ps at
  an input buffer (``input760/A``), and 3 clock pins over 60 ps at TT,
  worst 77.8 ps at ``u_dma_reset_sync/stage1_n``. The routed ECO stage of
  slice-14 had not yet been added to the flow at this commit.
- Power grid. Static drop VDDS 3.30%, VDD 2.47%, VSS 3.53% against 2.0%,
  the worst VDD and VSS at the edge port buffers.
- Record. ``runs/signoff.csv`` had no row for ase_top, which only a run
  with ``--record`` writes.
- Flat timing. Hold -114.1 ps at SS from ``scan_in[32]`` into a response
  buffer entry and -65.7 ps at FF from slice 3's ``resp_data[48]`` into
  its entry, and setup -32.5 ps at SS. The sleep and shift modes pass.
- Four-state netlist. The reset run on the final netlists answered two
  operations with the wrong status after reset (tags 2 and 3, 372.5 and
  375.0 ns). The cause has not been found, and the power cycle on the final
  netlists did not run after it.

Each miss stands in signoff/pending with its figure.
