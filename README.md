# Ullmannite-ASE

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, two operations per cycle on
256-bit valid/ready streams. It is built in ASAP7 at 800 MHz as two hardened
levels: the always-on top `ase_top` (VDD) with the stream interfaces, the
slice hash and dispatch, the response merge, the power sequencer with its
clamps and a 512-bit DMA feed-through, and eight copies of the slice
`ase_slice` (switched supply VDDS), each with six SRAM macros.

**Not signed off.** The latest closing `make signoff` from an empty build
ran on commit e6ad461 (run signoff-05). It signed the slice off again, with
the figures of signoff-04, and had the slice's views ready for the top after
87 minutes, with the top synthesized and placed beside it. It was stopped
after the top's clock tree, because a route of parts of the signoff-04 top
had shown that the hold buffers of the DMA inputs, packed beside the west
pins, held the top's detailed route back. Since commit a3b3a23 the top's
hold repair takes the kit's delay cells first (top-16). On the signoff-04
top this gives 3,003 hold cells instead of 4,958, and the whole top routed
clean in 2 hours 38 minutes at 12 threads, where signoff-04 still had 71
markers after 2 hours 56 minutes. No `make signoff` has yet run with this
change, so the top has no sign-off verdict from a whole build. The routed
top of top-16, finished without the routed ECO, was read by the sign-off
command by kind: hold passes in every mode at SS and FF (+5.0 ps), LVS,
routing, grid, placement and power pass, setup misses by 43.9 ps on an operation
input, and 128 pins are over the slew limit at SS. Static IR drop passes
on the new grid (VDD 1.61%, VDDS 1.20%, VSS 1.70% against 2.0%), and so
does clock-pin slew, and DRC finds no rule beyond those that stock blocks
break in the 512 of 2,556 windows that the command checks, so their
pending rows were removed. The last
full sign-off of the top is signoff-03 (commit 85ad941, reusing cached
stages), which ended SIGNOFF FAIL on timing, slew, clock-pin slew, IR drop,
the missing record row, and DRC and LVS, which could not run without a GDS.
LVS has passed on the GDS of top-12 and DRC gave no verdict there
(top-12-layout). Every miss stands in `signoff/pending`. The RTL is frozen
at commit 7fc9488.

![Routed top level, run top-16 after detailed routing and fill, without the routed ECO](runs/ase_top_routed.png)

![Middle of the top's spine, run top-16 after detailed routing and fill](runs/ase_top_spine.png)

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run it comes from. `runs/runs.csv` lists every run with its
figures, and `runs/*.rst` records each run that decided something. Bench
and slice figures are those of `runs/signoff.csv`, written by the slice's
sign-off in signoff-04 (commit 2b167ce, empty build) and reproduced by
signoff-05 (commit e6ad461, empty build). Coverage figures are
from coverage-01, and mutant figures from mutant-01 (top, commit ecfc57f)
and mutant-02 (slice, commit 1246cd0). Top sign-off figures are from
signoff-03 (commit 85ad941) on the old clock tree, top-12 figures from its
routed ECO (commit 73b44a6 with the ECO fix of 2effd56), the top's layout
checks from top-12-layout (the top-12 database finished and checked on
commit ac00223), and the top's global-route figures from signoff-04 (commit
2b167ce, 12 threads), top-15 (the same scripts at 3 threads) and top-16
(the signoff-04 top with the hold repair of commit a3b3a23, at 4 threads).
The new grid's IR figures are from top-16 in `signoff` and ir-01 (commit
6e72092). Four-state and flat timing figures are from fourstate-02 (commit
6c8576a) on the signoff-03 netlists. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.0 operations per cycle | 2.0 | signoff-04 (bench) |
| Hit latency, port to port | at most 11 cycles | 10 (9 for a single lane) | signoff-04 (bench) |
| DMA latency | exactly 3 `clk_dma` cycles | 3 | signoff-04 (bench) |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage-01 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30 (29 without the RTL-only run), 20 of 20; slice 30 of 30, 20 of 20 | mutant-01, mutant-02 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | signoff-04, signoff-05 |
| Slice setup slack, SS, extracted | 0 ps | +37.0 ps in `signoff` (+36.7 ps on the flow's extraction) | signoff-04 |
| Slice hold slack, FF, extracted | 0 ps | +6.2 ps in `signoff` | signoff-04 |
| Slice slew | at most the Liberty limit (320 ps) | worst 286.1 ps at SS (flow); every slew item passes | signoff-04 |
| Slice router violations, DRC, LVS | 0; no class beyond a stock block's | 0; DRC and LVS pass (LVS traces metal to cell pins, the kit has no device deck) | signoff-04 |
| Slice static IR drop | 0.4% | passes | signoff-04 |
| Slice utilization and outline | 54%; 22,200 to 22,500 um2 die | 54.6% without fillers; 165.024 x 135.540 um, 22,367 um2 | signoff-04 |
| Slice cells | about 23,000 planned, 46,000 limit | 31,562 routed; 30,630 synthesized without the SRAMs (`IN_FLIGHT` 8) | signoff-04 |
| SLVT share | at most 28% of cells | 0.5% slice (routed), 0.1% top (global route) | signoff-04 |
| Top setup slack, extracted, `clk_core` / `clk_dma` | 0 ps | -43.9 ps in `signoff` (op_data through a delay cell for hold), -42.4 ps / +67.6 ps on the flow's extraction (top-16, no routed ECO); -40.6 ps / +33.4 ps (signoff-03); -48.0 ps / +136.9 ps after the ECO (top-12) | top-16, signoff-03, top-12 |
| Top setup slack at global route, `clk_core` / `clk_dma` | 0 ps at sign-off | -29.9 ps / +26.3 ps, TNS -657.6 ps, worst through the merge (12 threads); -7.4 ps / +3.8 ps from the same database at 3 threads; -12.4 ps / +2.5 ps, hold -3.3 ps, with delay cells for hold at 4 threads | signoff-04, top-15, top-16 |
| Top hold slack, extracted | 0 ps | +5.0 ps at FF, +5.4 ps at SS, every mode, in `signoff` without the routed ECO (top-16); -24.7 ps at SS, -21.5 ps at FF (signoff-03) | top-16, signoff-03 |
| Top slew | at most 320 ps | 128 pins over at SS, worst 467.7 ps, without the routed ECO (top-16); 104 pins over at SS (signoff-03); 2 pins, worst 328.5 ps after the ECO (top-12) | top-16, signoff-03, top-12 |
| Top clock-pin slew at TT | at most 60 ps | passes in `signoff` (top-16); 77.8 ps on 3 pins (signoff-03) | top-16, signoff-03 |
| Top own cells | about 14,000 planned, 28,000 limit | 25,263 at global route with delay cells for hold (top-16); 27,223 without them (signoff-04) | top-16, signoff-04 |
| Top router markers | 0 | 0 after 2 h 38 min at 12 threads (top-16); 71 after 2 h 56 min, stopped, without the delay cells (signoff-04) | top-16, signoff-04 |
| Top static IR drop | 2.0% | VDD 1.61%, VDDS 1.20%, VSS 1.70% in `signoff` on the new grid (top-16); VDDS 3.30%, VDD 2.47%, VSS 3.53% on the old grid (signoff-03) | top-16, signoff-03 |
| Top DRC, LVS | no error class beyond a stock block's | DRC passes (512 of 2,556 windows, the command's sample; 342,040 markers in 17 stock rules) and LVS passes on the new grid (top-16, no routed ECO) | top-16 |
| Top outline | at most 255,600 um2 die | 709.776 x 355.050 um, 252,006 um2 | top-12 (commit 73b44a6) |
| Flat timing across the hierarchy | 0 ps | setup -40.6 ps at SS (as the top's own); hold -84.9 ps at SS, -65.7 ps at FF (func) | fourstate-02 |
| Top channels | at most 12 um | 9.99 um widest | signoff-03 |
| Scan chains | every flop but synchronizers, at most about 1,300 a chain | slice 4 x 916; top 4 x 807 on `clk_core`, 769 and 770 on `clk_dma`; every chain shifts | scan-01; slice shift again in signoff-04 |
| Four-state reset and power cycle on the final netlists | no unknown in the top, no DMA beat lost | both pass on the signoff-03 netlists, and with slice-14 | fourstate-02 |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
  review table (`doc/design_review.rst`) and the protocol models
  (`doc/model.rst`, `make model`: both pass).
- RTL of both levels at full size, frozen at commit 7fc9488 (specification,
  section 8.5). `IN_FLIGHT` is 8 after the first synthesis (33,821 cells at
  16, 30,636 at 8, against the estimate of 23,000).
- The testbench passes all ten runs at both levels and the RTL-only
  scan_reset run at the top. The mutant check kills every drawn mutant
  that is not proved equivalent at both levels (mutant-01, mutant-02), and
  coverage is 100% of lines and branches at both levels. CI runs coverage
  from the freeze on.
- Both levels are placed at the real clock within 5% of the period, with
  every clamp gate at its slice's port edge, and pass the floorplan and scan
  check (top-09). Scan chains are stitched at both levels and shift through
  every chain in simulation (scan-01).
- The slice is signed off: SIGNOFF PASS from an empty build, with its
  figures recorded in `runs/signoff.csv` (signoff-04, commit 2b167ce). The
  flow reproduced slice-14 exactly, and signoff-05 (commit e6ad461)
  reproduced signoff-04.
- The four-state reset and power-cycle benches pass on the RTL and on the
  final netlists of both levels (fourstate-02). The earlier netlist miss was
  a race of the zero-delay simulation through the clock tree; the flop
  models now have a 10 ps clock-to-output delay.
- Flat timing reads exactly the constraints of each level's sign-off and
  agrees with the top's own setup figure (fourstate-02).
- `make handoff` writes the GDS, LEF, Liberty at three corners, netlist,
  SPEF and every mode's SDC of both levels (handoff-01).
- `make signoff` runs its steps side by side by their inputs and records
  each step's verdict and wall time; every flow stage logs its own
  (signoff-04). The top is synthesized and placed on the slice's
  placement abstract beside the slice's routing (commit d668917, first run
  whole in signoff-05). After the slice's views only the top's clock tree
  (8 minutes in signoff-05) and global route (12 minutes in signoff-04)
  precede its detailed route, against 47 minutes in signoff-04.
- The top routes clean: with delay cells for hold (commit a3b3a23) the
  signoff-04 top took 2 hours 38 minutes at 12 threads to 0 markers
  (top-16).

Open:

- No closing `make signoff` from an empty build has finished in a working
  session (signoff-04 stopped in the top's detailed route, signoff-05 after
  the top's clock tree). By stage the build needs the slice's 87 minutes,
  the top's clock tree and global route (about 20 minutes), its detailed
  route (2 hours 38 minutes in top-16), the routed ECO, which reroutes the
  whole die for a few nets (2 hours 10 minutes for 241 nets on top-12, and
  no stock router setting avoids it, eco-route-01), the finish, and the
  top's sign-off (1 hour 50 minutes in signoff-03 without DRC; DRC alone took 1 hour 40 minutes at 5 jobs in top-16).
  That is over six hours.
- Top setup: -43.9 ps in `signoff` on top-16 (no routed ECO), from
  `op_data[53]` through an HB4xp67 hold cell that the clock tree stage put
  on the operation input, where its setup estimate showed room that
  routing took away. A first hold pass limited to paths with 150 ps of
  setup slack left the clock tree stage unchanged, so the operation inputs
  need a hold repair of their own (top-16).
- Top timing at global route: -29.9 ps from an x1 read pointer of a
  response buffer through the merge (signoff-04), -48.0 ps extracted on
  top-12. The same stage at 3 threads gave -7.4 ps (top-15), so global-route
  figures depend on the thread count. Hold at the slice boundary passes
  on the extracted top of top-16 (+5.0 ps worst, inside the dispatch).
- Top hold cells: 3,003 at global route with the delay cells (top-16),
  mostly on the DMA inputs and the scan inputs, whose budgets take the full
  5% OCV on about 600 ps of clock latency. Balancing does not remove them,
  because these inputs share no clock path with the reference register.
  Hold at global route misses by 3.3 ps on an operation input (top-16, 4
  threads), which the routed ECO must repair.
- Top slew: 128 pins over at SS on top-16, which left out the routed ECO
  that repairs slew; 2 pins were left after the ECO on top-12.
- Flat timing: hold misses from slice output registers (-84.9 ps at SS).
  The flat run leaves out the slice side of the 807 nets that cross into a
  slice, so these misses are pessimistic by up to about 60 ps.
- `runs/signoff.csv` has no row for the top yet.
- Icarus 13 does not compile the RTL source itself, so the RTL four-state
  benches run on the Verilog that Yosys writes from it.
- The UPF is read by OpenROAD only for the subset it supports; the supply,
  power-state and state-table commands are checked by the project's script
  for names only.
- Two slice mutant checks rest on test construction: mutant 104 needs an
  insert and a held pair in consecutive cycles, which the latency run
  asserts, and mutant 90 needs the update stream to fill every issue slot
  (mutant-02). The new checks have not yet run on netlists.
- The mutant of the power sequencer's slice reset term is killed only by
  the scan_reset run, which holds `scan_en` at 1 across a core reset of a
  single cycle, below the specification's 4-cycle minimum. With a core
  reset of the minimum length the same run passes on the mutant, because
  the top is still in reset at the edge it changes. The run is an extra
  bench on the RTL alone, so at a release the mutant is not killed
  (mutant-01).

## Building and testing

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the slice through synthesis, placement and scan stitching with the
floorplan and chain checks and a shift through every chain, the top's
synthesis, and the early constraint checks at both levels. A run on a
clean clone of commit 1246cd0 passed in 22 minutes. Other targets:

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
