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

**Not signed off.** The slice is routed to GDS with no router violations,
but misses hold by 2.3 ps after extraction (run slice-12). The top is placed
on the routed slice's views and has its clock trees, but global routing
overflows where the DMA inputs enter on the west edge (run top-10). The
full sign-off run is the next work.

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
| Slice setup / hold slack after routing, extracted, `func` | 0 ps | +13.5 ps at SS / -2.3 ps at FF | slice-12 |
| Slice router violations | 0 | 0 | slice-12 |
| Slice utilization | 54% | 53.6% (165.0 x 135.5 um die) | slice placement |
| Slice cells | about 23,000 planned, 46,000 limit | 30,636 synthesized, 27,365 without buffers and ties (`IN_FLIGHT` 8) | slice synthesis |
| SLVT share | at most 28% of cells | 0.5% in the routed slice | slice-12 |
| Top setup slack at placement, `clk_core` / `clk_dma` | not below -62 / -50 ps here | +13.9 ps / +47.3 ps (hold +17.9 ps) | top placement top-02 |
| Top own cells | about 14,000 planned, 28,000 limit | 15,989 synthesized, 20,303 placed with repair buffers | top synthesis |
| Static IR drop | 0.4% slice, 2.0% top | not run | -- |
| Setup and hold after routing, every mode and corner | 0 ps | slice `func` only, above; other modes and the top not run | -- |
| DRC, LVS, antennas | clean | not run | -- |
| Four-state power cycle on the final netlist | no unknown in the top, no DMA beat lost | passes on RTL only | `make fourstate-power` |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  protocol models (`doc/model.rst`, `make model`: both pass).
- RTL of both levels at full size, with `IN_FLIGHT` set to 8 after the first
  synthesis (33,821 cells at 16, 30,636 at 8, against the estimate of 23,000).
- The testbench passes all ten runs on the RTL at both levels, and the
  mutant check passes. The four-state reset and power-cycle benches pass on
  the RTL as Yosys writes it out.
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
- The slice's hold at FF after extraction: five write-data paths of bank
  1 miss by 0.9 to 2.3 ps, because the SRAM clock buffers are fed over
  wires of up to 54 um (slice-12). The routed slice was made without scan
  stitching (7_scan_chains.odb was a copy of the placed database).
- The top's routing and clock trees (top-10): 424 overflows at the west
  DMA entry stop global routing, and the tree spreads the top's registers
  over 443 ps on `clk_core` and 323 ps on `clk_dma`, with delay chains that
  balance the slices' insertion delay. The slice clock gates (ICGx1) drive
  the slice clock pins at 376 ps of slew.
- Scan stitching and the scan-shift simulation, IR drop and the full
  `signoff run` at both levels have not been run, so the design is not
  signed off.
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
and the early constraint checks at both levels. CI's top synthesis reads the
slice's placement abstract (`SLICE_PLACE_SOURCE=abstract`); every other run
of the top reads the routed slice's views. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | the testbench on the RTL of both levels, through `signoff` |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid, scan flop swap and placement of each level |
| `make slice-check`, `make top-check` | the floorplan and scan check of a placed level |
| `make slice-cts`, `make top-cts` | clock tree, propagated clocks and timing repair |
| `make slice-route`, `make top-route` | global and detailed routing |
| `make slice-gds`, `make top-gds` | fill, extraction, final timing and the GDS |
| `make slice-views` | the slice's LEF, Liberty per corner, netlist, GDS, SPEF and SDC for the top |
| `make handoff` | the slice's views and the top's GDS, netlist, SPEF and SDC in `build/handoff` |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make fourstate-reset`, `make fourstate-power` | four-state Icarus simulations of reset and of a slice power cycle |
| `make upf-check` | reads the UPF into OpenROAD against a mapped top |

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
