# Ullmannite-ASE

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, two operations per cycle on
256-bit valid/ready streams. It is built in ASAP7 at 800 MHz as two hardened
levels: the always-on top `ase_top` (VDD) with the stream interfaces, the
slice hash and dispatch, the response merge, the power sequencer with its
clamps and a 512-bit DMA feed-through, and eight copies of the slice
`ase_slice` (switched supply VDDS), each with six SRAM macros.

**Not signed off.** `make signoff` has run once on both levels (run
signoff-03, commit 85ad941, reusing the cached stages of slice-13 and
top-11). The slice ends SIGNOFF OPEN with only its slew items open, and
the routed ECO stage added since clears them (slice-14). The top was routed
with no router violations but ends SIGNOFF FAIL on timing, slew, IR drop
and, because its GDS was not written, DRC and LVS. The top's clock
distribution has since been laid out from the floorplan (top-12), which
brings it under its cell limit; top-12 routes with no violations but has
not been extracted or signed off.
Every miss stands in `signoff/pending`. The RTL is frozen at commit
7fc9488.

![Routed top level, run top-12 after detailed routing](runs/ase_top_routed.png)

![Middle of the top's spine, run top-12 after detailed routing](runs/ase_top_spine.png)

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run it comes from (`runs/runs.csv` lists every run and
`runs/*.rst` records each one that decided something). Bench and coverage
figures are from `signoff` on commit 5cb8e3b, and mutant figures from
mutant-01. Slice figures are from slice-14 (commit 02c8bdd, the routed ECO),
top sign-off figures from signoff-03 (commit 85ad941), and the top's clock
tree and global route figures from top-12 (commit 73b44a6, on the views of
slice-13). Figures that rest on the SRAMs' typical-only Liberty are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 operations per cycle | 2.0 | bench, workload |
| Hit latency, port to port | at most 11 cycles | 10 (9 for a single lane) | bench, latency |
| DMA latency | exactly 3 `clk_dma` cycles | 3 | bench, workload |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage-01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (29 without the RTL-only run), 20 of 20 | mutant-01 |
| Slice setup slack, SS, extracted | 0 ps | +36.7 ps (flow); every slack item passes in `signoff` | slice-14 |
| Slice hold slack, FF, extracted | 0 ps | +6.2 ps (flow); every slack item passes in `signoff` | slice-14 |
| Slice slew | at most the Liberty limit (320 ps) | worst 286.1 ps at SS; every slew item passes | slice-14 |
| Slice router violations, LVS | 0 | 0; LVS passes (metal traced to cell pins, the kit has no device deck) | slice-14, signoff-03 |
| Slice static IR drop | 0.4% | passes | signoff-03 |
| Slice utilization | 54% | 54.6% without fillers (165.0 x 135.5 um die) | slice-14 |
| Slice cells | about 23,000 planned, 46,000 limit | 31,562 routed; 30,636 synthesized (`IN_FLIGHT` 8) | slice-14 |
| SLVT share | at most 28% of cells | 0.5% slice, 1.0% top | `make check-slvt`, signoff-03 |
| Top setup slack, extracted, `clk_core` / `clk_dma` | 0 ps | -40.6 ps / +33.4 ps | signoff-03 |
| Top hold slack, extracted | 0 ps | -24.7 ps at SS, -21.5 ps at FF | signoff-03 |
| Top setup slack at global route, `clk_core` / `clk_dma` | 0 ps at sign-off | -28.4 ps / +55.8 ps (hold +2.1 ps) | top-12 |
| Top slew | at most 320 ps | 104 pins over at SS, worst 463.2 ps | signoff-03 |
| Top clock-pin slew at TT | at most 60 ps | 77.8 ps on 3 pins | signoff-03 |
| Top router violations | 0 | 0 | signoff-03 |
| Top own cells | about 14,000 planned, 28,000 limit | 26,367 at global route (top-12); 28,531 with the old tree (signoff-03) | top-12 |
| Top static IR drop | 2.0% | VDDS 3.30%, VDD 2.47%, VSS 3.53% | signoff-03 |
| Top DRC, LVS | no error class beyond a stock block's | not run: no top GDS in signoff-03 | signoff-03 |
| Flat timing across the hierarchy | 0 ps | func hold -114.1 ps at SS, -65.7 ps at FF; setup -32.5 ps | signoff-03 |
| Top channels | at most 12 um | 9.99 um widest | `make check-outline`, signoff-03 |
| Scan chains | every flop but synchronizers, at most about 1,300 a chain | slice 4 x 916; top 4 x 807 on `clk_core`, 769 and 770 on `clk_dma`; every chain shifts | scan-01, `make scan-shift-slice scan-shift-top` |
| Four-state power cycle on the final netlist | no unknown in the top, no DMA beat lost | passes on the synthesized and placed netlists; on the final netlists the reset run gives 2 wrong answers and the power run did not run | fourstate-01, signoff-03 |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  protocol models (`doc/model.rst`, `make model`: both pass).
- RTL of both levels at full size, frozen at commit 7fc9488 (specification,
  section 8.5). `IN_FLIGHT` is 8 after the first synthesis (33,821 cells at
  16, 30,636 at 8, against the estimate of 23,000).
- The testbench passes all ten runs at both levels and the RTL-only
  scan_reset run at the top. The mutant check kills every drawn mutant
  that is not proved equivalent (mutant-01), and coverage is 100% of lines
  and branches at both levels. CI runs coverage from the freeze on.
- Both levels are placed at the real clock within 5% of the period, with
  every clamp gate at its slice's port edge, and pass the floorplan and scan
  check (top-09).
- Scan chains are stitched at both levels, held by the floorplan check's
  chain items, and shift through every chain in simulation (scan-01).
- The slice goes to GDS and its views by `make slice-views` with no router
  violations (slice-13). Its full sign-off run ends SIGNOFF OPEN with 26
  checks passing, every timing slack, equivalence, crossings, DRC, LVS,
  grid, routing, power, IR, coverage, mutant and gate-level simulation item
  among them, and only the slew items open (signoff-02). Its figures are
  recorded in `runs/signoff.csv`.
- The four-state reset and power-cycle benches pass on the RTL and on the
  synthesized and placed netlists of both levels (fourstate-01).
- The slice's extracted slew: the routed ECO stage (`10_eco`) repairs
  slew and hold on extracted parasitics and reroutes the changed nets; every
  slew item then passes (slice-14).
- The top's clock distribution is laid out from the floorplan with
  balanced groups, at 26,367 own cells (top-12).
- `make signoff` runs as a whole (signoff-03).
- `make handoff` writes the GDS, LEF, Liberty at three corners, netlist,
  SPEF and every mode's SDC of both levels; on slice-14 and the top of
  signoff-03 they reproduce the sign-off slacks (handoff-01).
- The integration notes (`doc/integration.rst`) give the outline, pins,
  bumps, clocks, port budgets, resets, power sequence, scan and IR figures
  for placing the top.

Open:

- Top timing after extraction (setup -40.6 ps, hold -24.7 ps), slew (104
  pins), clock-pin slew at TT and flat timing: measured on the old clock
  tree in signoff-03. The new distribution of top-12 is still -28.4 ps on
  an operation input at global route, routes with no violations, and has
  not been extracted or signed off. Its hold buffers are mostly on scan inputs (1,428) and the 512
  DMA inputs.
- Top IR drop: VDDS 3.30%, VDD 2.47%, VSS 3.53% against 2.0%.
- Top DRC and LVS: not run, because the top's GDS was not written in
  signoff-03; the GDS stage is fixed.
- The four-state reset run on the final netlists gives two wrong answers
  after reset; the cause is not known, and the power cycle on the final
  netlists has not run.
- `runs/signoff.csv` has no row for the top yet.
- signoff-03 reused cached stages; a `make signoff` from an empty build
  has not been run.
- Icarus 13 does not compile the RTL source itself, so the RTL four-state
  benches run on the Verilog that Yosys writes from it.
- The UPF is read by OpenROAD only for the subset it supports; the supply,
  power-state and state-table commands are checked by the project's script
  for names only.
- The mutant of the power sequencer's slice reset term is killed only by
  the scan_reset run, which holds `scan_en` at 1 across a core reset of a
  single cycle, below the specification's 4-cycle minimum. With a core
  reset of the minimum length the same run passes on the mutant, because
  the top is still in reset at the edge it changes. The run is an extra
  bench on the RTL alone, so at a release the mutant is not killed
  (mutant-01).
- The top's power grid has 100 places where an M7 strap's edge overlaps an
  M6 strap by 8 nm and no via is made (PDN-0110); the grid check passes.

## Building and testing

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the slice through synthesis, placement and scan stitching with the
floorplan and chain checks and a shift through every chain, the top's
synthesis, and the early constraint checks at both levels. It took 20.4
minutes on a clean clone of commit 5d0d7a9. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | the testbench on the RTL of both levels, through `signoff` |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid, scan flop swap and placement of each level |
| `make slice-check`, `make top-check` | the floorplan and scan check of a placed level |
| `make slice-scan-chains`, `make top-scan-chains` | scan stitching by location; `make slice-chain-check`, `make top-chain-check` add the chain items to the check |
| `make scan-shift-slice`, `make scan-shift-top` | Verilator shift through every chain of the stitched netlists |
| `make slice-cts`, `make slice-route`, `make slice-gds`, `make slice-views` | the slice's clock tree, routing, GDS and the views that the top reads |
| `make slice-eco`, `make top-eco` | the ECO stage on each level's routed database |
| `make top-cts`, `make top-route`, `make top-gds`, `make handoff` | the same for the top, and the hand-off views of both levels |
| `make slice-routed-image`, `make top-routed-image` | the routed layout pictures in `runs/` |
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
| `tests/scan/` | the scan shift simulation |
| `scripts/` | the project's own checks (floorplan and scan, SLVT, outline, flat timing, bump feed points, SRAM Liberty copies) |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `upf/` | power intent of the top |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | run table, run records and layout pictures |
