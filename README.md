# Ullmannite-ASE

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, two operations per cycle on
256-bit valid/ready streams. It is built in ASAP7 at 800 MHz as two hardened
levels: the always-on top `ase_top` (VDD) with the stream interfaces, the
slice hash and dispatch, the response merge, the power sequencer with its
clamps and a 512-bit DMA feed-through, and eight copies of the slice
`ase_slice` (switched supply VDDS), each with six SRAM macros.

![Placed top level, run top-02](runs/ase_top_placed.png)

**Not signed off.** The design is placed at both levels at the real clock.
Clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run it comes from. Bench figures are from the
`signoff` bench and mutant checks on commit c7c5aca; placement figures are
from the flow at the slow corner with ideal clocks, 5% OCV, the clock
uncertainty and scan flops in: the slice on commit cc6e9c0, the top in run
top-02 on the RTL of commit 7fc9488 (`runs/runs.csv` lists every run). Figures that rest on the
SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 operations per cycle | 2.0 | bench, workload |
| Hit latency, port to port | at most 11 cycles | 10 (9 for a single lane) | bench, latency |
| DMA latency | exactly 3 `clk_dma` cycles | 3 | bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Slice setup slack at placement, `clk_core` | not below -62 ps here, 0 at sign-off | +50.5 ps | slice placement |
| Slice hold slack at placement | 0 at sign-off | +1.7 ps | slice placement |
| Slice utilization | 54% | 53.6% (165.0 x 135.5 um die) | slice placement |
| Slice cells | about 23,000 planned, 46,000 limit | 30,636 synthesized, 27,365 without buffers and ties (`IN_FLIGHT` 8) | slice synthesis |
| SLVT share | at most 28% of cells | 0% at both levels at placement | `make check-slvt`, run check-02 |
| Top setup slack at placement, `clk_core` / `clk_dma` | not below -62 / -50 ps here | +13.9 ps / +47.3 ps (hold +17.9 ps) | top placement top-02 |
| Top own cells | about 14,000 planned, 28,000 limit | 15,989 synthesized, 20,303 placed with repair buffers | top synthesis |
| Static IR drop | 0.4% slice, 2.0% top | not run | -- |
| Setup and hold after routing, every mode and corner | 0 ps | not run | -- |
| DRC, LVS, antennas | clean | not run | -- |
| Four-state power cycle on the final netlist | no unknown in the top, no DMA beat lost | passes on RTL and on the synthesized and placed netlists, final netlists not yet built (fourstate-01) | `make fourstate-netlist-power` |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  protocol models (`doc/model.rst`, `make model`: both pass).
- RTL of both levels at full size, with `IN_FLIGHT` set to 8 after the first
  synthesis (33,821 cells at 16, 30,636 at 8, against the estimate of 23,000).
- The testbench passes all ten runs on the RTL at both levels, and the
  mutant check passes. The four-state reset and power-cycle benches pass on
  the RTL as Yosys writes it out, and on the synthesized and the
  detail-placed netlists of both levels (fourstate-01).
- Both levels' constraints pass `signoff run --early`, and the slice passes
  the floorplan and scan check.

Open:

- The top's placement. Run top-02 met both clocks at placement, but its
  floorplan check failed: the placer ignored the spine regions. Clamp
  fences would not legalize (top-03 to top-05). Run top-06 placed the top
  with fences for the DMA stages and the core logic and none for the clamps,
  at +13.0 ps on `clk_core` and +38.5 ps on `clk_dma` (hold +16.7 ps), and
  its floorplan check passed. top-06 used a second repair after
  legalization in the detailed-placement stage that is not in this commit,
  because it also changes the slice's stage and had not been through CI, so
  `make` does not yet reproduce top-06. The clamps' distance to the slice
  pins is not checked.
- The four-state benches on the final netlists, which need `11_finish.odb`
  at both levels. A lost reset on a register that loads known values from
  its inputs is found by the reset bench only.
- Scan stitching and the scan-shift simulation, clock trees, routing, GDS,
  the hand-off views, IR drop and the full `signoff run` at both levels.
  None of these has been run, so the design is not signed off. The sign-off
  configurations name the final files, and the project's checks of SLVT,
  utilization, channels and flat timing have so far run only on placed or
  synthesized databases (run check-02).
- Coverage has not been measured; it joins CI at RTL freeze.
- Icarus 13 does not compile the RTL source itself (array-of-struct field
  access, whole-array copies and per-field writes of packed struct arrays),
  so the four-state benches run on the word-level Verilog that Yosys writes
  from it.
- The UPF is read by OpenROAD only for the subset it supports; the supply,
  power-state and state-table commands are checked by the project's script
  for names only.
- One mutant of the power sequencer's slice reset term survives; it changes
  no port in any run, because the slice clock is already stopped on the
  edge it affects.

## Building and testing

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the slice through synthesis and placement with the floorplan check,
and the early constraint checks at both levels. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | the testbench on the RTL of both levels, through `signoff` |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid, scan flop swap and placement of each level |
| `make slice-check`, `make top-check` | the floorplan and scan check of a placed level |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make fourstate-reset`, `make fourstate-power` | four-state Icarus simulations of reset and of a slice power cycle |
| `make fourstate-netlist-reset`, `make fourstate-netlist-power` | the same on the netlists of both levels, by default those written from `11_finish.odb` (other netlists through `FOURSTATE_TOP_NETLIST` and `FOURSTATE_SLICE_NETLIST`) |
| `make fourstate-clock-gate` | the project's clock-gate model against the kit's |
| `make upf-check` | reads the UPF into OpenROAD against a mapped top |
| `make signoff` | both levels to GDS, a whole `signoff run` of each and the project's own checks; names every failed step (outside CI) |
| `make check-slvt`, `make check-outline` | SLVT share, slice utilization and the top's channel widths of the final databases |
| `make flat-timing` | flat timing of both levels in `sta` from the sign-off runs' netlists and parasitics |
| `make bump-sources` | rewrites the bump feed points of `signoff/ase_top.bumps.toml` from the top's database |

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and
Rumur from the Debian package `rumur` for `make model`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `sim/` | simulation models of the SRAM macros and the LVT clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `tests/fourstate/` | four-state Icarus benches and scripts |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `upf/` | power intent of the top |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, review table, protocol models |
| `runs/` | run table, run records and layout pictures |
