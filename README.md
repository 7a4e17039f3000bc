# Ullmannite-ASE

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, two operations per cycle on
256-bit valid/ready streams. It is built in ASAP7 at 800 MHz as two hardened
levels: the always-on top `ase_top` (VDD) with the stream interfaces, the
slice hash and dispatch, the response merge, the power sequencer with its
clamps and a 512-bit DMA feed-through, and eight copies of the slice
`ase_slice` (switched supply VDDS), each with six SRAM macros.

![Placed top level, run top-09](runs/ase_top_placed.png)

**Not signed off.** The slice is routed to GDS and its full `signoff run`
ends SIGNOFF OPEN (run slice-13, signoff-02): 26 checks pass and 29 pins
over the slew limit stand in `signoff/pending`. The top is placed on the routed
slice's views with its scan chains stitched. Its clock tree and routing do
not yet meet sign-off (top-10, top-11), so it has no GDS and no full
sign-off run. The RTL is frozen at commit 7fc9488.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run it comes from (`runs/runs.csv` lists every run
and `runs/*.rst` records each one that decided something). Bench, coverage
and mutant figures are from `signoff` on commit 5cb8e3b. Slice figures
after routing are from run slice-13, built by `make slice-views` on commit
47dd76e, and its sign-off figures from run signoff-02 on the same
database. Top placement figures are from run top-09 (commit 657c1f3, on the
slice's placement abstract), and the top's clock tree and global route
figures from run top-11 (commit 1beb7c1, on the routed slice's views). Figures that rest on the SRAMs' typical-only
Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 operations per cycle | 2.0 | bench, workload |
| Hit latency, port to port | at most 11 cycles | 10 (9 for a single lane) | bench, latency |
| DMA latency | exactly 3 `clk_dma` cycles | 3 | bench, workload |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage-01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Slice setup slack, SS, extracted | 0 ps | +30.5 ps (flow); every slack item passes in `signoff` | slice-13, signoff-02 |
| Slice hold slack, FF, extracted | 0 ps | +0.1 ps (flow); every slack item passes in `signoff` | slice-13, signoff-02 |
| Slice slew | at most the Liberty limit (320 ps) | 29 pins over at SS, worst 335.8 ps | signoff-02 |
| Slice router violations, LVS | 0 | 0; LVS passes (metal traced to cell pins, the kit has no device deck) | slice-13, signoff-02 |
| Slice static IR drop | 0.4% | passes | signoff-02 |
| Slice utilization | 54% | 54.6% without fillers (165.0 x 135.5 um die) | slice-13 |
| Slice cells | about 23,000 planned, 46,000 limit | 31,530 routed; 30,636 synthesized (`IN_FLIGHT` 8) | slice-13 |
| SLVT share | at most 28% of cells | 0.5% in the routed slice | `make check-slvt`, slice-13 |
| Top setup slack at placement, `clk_core` / `clk_dma` | not below -62 / -50 ps here | +7.7 ps / +219.7 ps (hold +18.2 ps) | top-09 |
| Top setup slack at global route, `clk_core` / `clk_dma` | 0 ps at sign-off | -57.8 ps / +15.3 ps (hold +0.6 ps) | top-11 |
| Top clock skew at the port registers | within sign-off's bound | 507.5 ps on `clk_core`, 368.2 ps on `clk_dma` | top-11 |
| Top global route overflow | 0 | 0 | top-11 |
| Top own cells | about 14,000 planned, 28,000 limit | 15,870 synthesized, 20,741 placed, 28,531 after the tree and its hold buffers | top-09, top-11 |
| Top static IR drop | 2.0% | not run | -- |
| Scan chains | every flop but synchronizers, at most about 1,300 a chain | slice 4 x 916; top 4 x 807 on `clk_core`, 769 and 770 on `clk_dma`; every chain shifts | scan-01, `make scan-shift-slice scan-shift-top` |
| Four-state power cycle on the final netlist | no unknown in the top, no DMA beat lost | passes on the synthesized and placed netlists; the top's final netlist does not exist yet | fourstate-01 |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  protocol models (`doc/model.rst`, `make model`: both pass).
- RTL of both levels at full size, frozen at commit 7fc9488 (specification,
  section 8.5). `IN_FLIGHT` is 8 after the first synthesis (33,821 cells at
  16, 30,636 at 8, against the estimate of 23,000).
- The testbench passes all ten runs at both levels, the mutant check
  passes, and coverage is 100% of lines and branches at both levels. CI
  runs coverage from the freeze on.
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

Open:

- Slice slew: 29 pins exceed the 320 ps limit after extraction by up to
  16 ps, on long nets that the flow's repair judged on estimated wires. An
  ECO stage on the routed database with extracted parasitics is the next
  step (signoff/pending).
- The top's clock tree: the tree builder balanced the top's registers
  against the slices' insertion delay and the gated branches with chains of
  delay buffers, which left 507.5 ps of skew on `clk_core` and 368.2 ps on
  `clk_dma`, and each slice clock gate (ICGx1) drives its slice's clock pin
  at 376 ps of slew (top-10, top-11). The late mean arrival makes the
  operation inputs miss setup by 57.8 ps at global route, and the hold
  repair that the skew calls for takes the top's own cells to 28,531, over
  the limit of 28,000. A tree designed for the top is the next work.
- The top's global routing overflowed at the west edge in top-10, where the
  DMA port buffers crowded under the stage-1 fence. With stages 1 and 3
  12 um in from their edges it ends with no overflow (top-11).
- The top has no detailed route, GDS, hand-off views or sign-off run, so
  flat timing, the top's IR drop and the four-state benches on the final
  netlists have not been run. `make signoff` has not been run as a whole.
- Icarus 13 does not compile the RTL source itself, so the RTL four-state
  benches run on the Verilog that Yosys writes from it.
- The UPF is read by OpenROAD only for the subset it supports; the supply,
  power-state and state-table commands are checked by the project's script
  for names only.
- One mutant of the power sequencer's slice reset term survives; it changes
  no port in any run, because the slice clock is already stopped on the
  edge it affects.

## Building and testing

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the slice through synthesis, placement and scan stitching with the
floorplan and chain checks and a shift through every chain, the top's
synthesis, and the early constraint checks at both levels. It took 20.3
minutes on a clean clone of commit 3b764eb. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | the testbench on the RTL of both levels, through `signoff` |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid, scan flop swap and placement of each level |
| `make slice-check`, `make top-check` | the floorplan and scan check of a placed level |
| `make slice-scan-chains`, `make top-scan-chains` | scan stitching by location; `make slice-chain-check`, `make top-chain-check` add the chain items to the check |
| `make scan-shift-slice`, `make scan-shift-top` | Verilator shift through every chain of the stitched netlists |
| `make slice-cts`, `make slice-route`, `make slice-gds`, `make slice-views` | the slice's clock tree, routing, GDS and the views that the top reads |
| `make top-cts`, `make top-route`, `make top-gds`, `make handoff` | the same for the top, and the hand-off views of both levels |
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
| `doc/` | specification, interface, review table, protocol models |
| `runs/` | run table, run records and layout pictures |
