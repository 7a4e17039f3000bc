# Ullmannite-ASE

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, two operations per cycle on
256-bit valid/ready streams. It is built in ASAP7 at 800 MHz as two hardened
levels: the always-on top `ase_top` (VDD) with the stream interfaces, the
slice hash and dispatch, the response merge, the power sequencer with its
clamps and a 512-bit DMA feed-through, and eight copies of the slice
`ase_slice` (switched supply VDDS), each with six SRAM macros.

**Not signed off.** The slice is signed off: SIGNOFF PASS from an empty
build in every closing run from signoff-04 (commit 2b167ce) to signoff-10
(commit 243348a), and its release run passes on signoff-10's build. The
top is not. The closing run signoff-10, a
`make signoff` from a clean clone with an empty build, finished the top's
GDS after 4 h 44 min, and the top's sign-off ended in SIGNOFF FAIL with 28 checks passed and one failed, electrical, on slew. The
only slew pins left are 2 at SS on the scan input wires of slice 5 (worst
`g_slice[5].u_slice/scan_in[0]` at 375.1 ps by the flow's extraction).
Global route had put no repeater on them, because it measured each wire
to the slice's origin instead of to its pin. Commit 29e1f18 measures to
the pin, and its global route puts a repeater on every scan input wire of
slices 5, 6 and 7 (top-22), but it has not been routed. Each miss that the
sign-off command checks has a row in `signoff/pending`, and every miss is in
the list below. The RTL is frozen at commit
7fc9488.

![Finished top level of the closing run signoff-10 (commit 243348a), from an empty build](runs/ase_top_routed.png)

The middle of the spine at a larger scale, from the same database, is in
`runs/ase_top_spine.png`, and the finished slice in
`runs/ase_slice_routed.png`. The stream and scan wire repeaters stand in
the channels between the slice columns, half way up each slice row.

## Targets and results

The table gives each target of the specification against its latest
measured figure, with the run and the commit of its scripts. Bench and slice
figures are those of `runs/signoff.csv`. `runs/runs.csv` lists every run
with its figures, and `runs/*.rst` records each run that decided something.
Figures that rest on the SRAMs' typical-only Liberty are estimates. Where
a figure in the text below names only its run, the run's commit is that of
the table (top-17 ran commits 4127920 and 810d32b on the inputs of top-16).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 2.0 operations per cycle | 2.0 | signoff-04 (bench) | 2b167ce |
| Hit latency, port to port | at most 11 cycles | 10 for the second lane of a same-slice pair | signoff-04 (bench) | 2b167ce |
| DMA latency | exactly 3 `clk_dma` cycles | 3 | signoff-04 (bench) | 2b167ce |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, with the power sequencer's unreachable default arm excluded at the top | coverage-01 | bda38df |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 | mutant-01 | ecfc57f |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | mutant-02 | 1246cd0 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; the release run passes on signoff-10's build (29 checks) | signoff-04 to signoff-10 | 2b167ce, e6ad461, 810d32b, 0c9f796, 40a4a7d, 9cc483e, 243348a |
| Slice setup slack, SS, extracted | 0 ps | +35.5 ps | signoff-07 | 0c9f796 |
| Slice hold slack, FF, extracted | 0 ps | +6.2 ps | signoff-07 | 0c9f796 |
| Slice slew | at most 320 ps | every slew item passes | signoff-07 | 0c9f796 |
| Slice router markers, DRC, LVS | 0, no class beyond a stock block's | 0, DRC and LVS pass | signoff-07 | 0c9f796 |
| Slice static IR drop | at most 0.4% | passes | signoff-07 | 0c9f796 |
| Slice outline | 22,200 to 22,500 um2 | 22,367 um2 (165.024 x 135.540 um) | signoff-07 | 0c9f796 |
| Slice cells | 46,000 limit | 31,543 | signoff-07 | 0c9f796 |
| SLVT share | at most 28% of cells | slice 0.5% (signoff-08), top 0.2% (50 of 26,625, signoff-10) | signoff-08, signoff-10 | 40a4a7d, 243348a |
| Top setup slack, SS, extracted | 0 ps | +10.5 ps at SS, passes in every mode at every corner (slack 35 of 35) | signoff-10 | 243348a |
| Top hold slack, SS and FF, extracted | 0 ps | +7.9 ps at FF, passes in every mode at every corner (slack 35 of 35) | signoff-10 | 243348a |
| Top slew | at most 320 ps | 2 pins over at SS, 1 at TT and 1 at FF, worst `g_slice[5].u_slice/scan_in[0]` at 375.1 ps, both at slice 5's scan inputs, none on a stream wire (27 in signoff-08) | signoff-10 | 243348a |
| Top clock-pin slew at TT | at most 60 ps | passes, the command's clock slew figure 43.3 ps (71.3 ps at one pin in signoff-08) | signoff-10 | 243348a |
| Top port register skew | at most 50 ps from the mean | passes, the command's port skew figure 40.4 ps | signoff-10 | 243348a |
| Top own cells | 28,000 limit | 26,625, with 458 stream and scan wire repeaters | signoff-10 | 243348a |
| Top router markers | 0 | 0, detailed route 98.6 min at 14 threads, routed ECO 63.9 min with 20 nets rerouted | signoff-10 | 243348a |
| Top static IR drop | at most 2.0% | VDD 1.72%, VDDS 1.20%, VSS 1.59% (the command's ir check passes) at 171.6 mW | signoff-10 | 243348a |
| Top DRC, LVS | no class beyond a stock block's | both pass (DRC in the command's 512 of 2,556 windows) | signoff-10 | 243348a |
| Top outline | at most 255,600 um2 | 252,006 um2 (the goal passes) | signoff-10 | 243348a |
| Top channels | at most 12 um | every channel passes, 9.99 um widest | signoff-10 | 243348a |
| Scan chains | every flop but synchronizers, about 1,300 a chain at most | slice 4 x 916, top 4 x 807 on `clk_core`, 769 and 770 on `clk_dma`, all 38 chains of the finished top shift | scan-01, signoff-10 | b482705, 243348a |
| Flat timing across the hierarchy | 0 ps in every mode at SS and FF | setup and hold pass in every mode (func: setup +10.5 ps, hold +12.4 ps at SS and +6.2 ps at FF); slew 2 pins over 320 ps at SS (worst 375.22 ps) behind slice 5's scan inputs | signoff-10 | 243348a |
| Four-state reset and power cycle on the final netlists | no unknown in the top, no DMA beat lost | pass, 1,182 DMA beats checked | signoff-10 | 243348a |
| Whole build from an empty checkout | within 6 hours | not met: the top's GDS after 4 h 44 min and the end of its sign-off after 6 h 28 min (388 min) | signoff-10 | 243348a |

## Open misses

- Top slew: after signoff-10's routed ECO, 2 pins at SS (1 at TT, 1 at FF) were
  over the limit, worst `g_slice[5].u_slice/scan_in[0]` at 375.1 ps by
  the flow's extraction, both at scan inputs of slice 5. The scan input
  wires of slices 5 and 6 run 144 um from their pin buffers on the south
  edge, on M3 in the channel and M4 along the slice's port edge, and
  global route put no repeater on them because it measured them to the
  slice's origin. The routed ECO's buffers took 4 of the 6 pins under the
  limit. Commit 29e1f18 measures a slice load at its pin, and its global
  route on signoff-10's clock tree database puts a repeater on each of
  these wires (top-22). It has not been routed. No stream wire pin is
  over the limit (27 in signoff-08).
- The whole build does not meet 6 hours. In signoff-10 the slice's views
  were ready after 81.1 minutes, the top's detailed route took 98.6
  minutes at 14 threads (88.9 at 12 threads alone in signoff-09's
  continuation), the routed ECO 63.9 minutes, most of it the incremental
  route's passes over the whole die for 20 nets, the top's GDS was written
  after 4 h 44 min and its sign-off ended after 6 h 28 min. With no net
  left for the routed ECO to route, the same build would take about
  55 minutes less.
- Release: the slice's `signoff run --release` passes on signoff-10's
  build. The top's release run waits for a top that signs off, and no
  `v1.0` tag is set.
- Top hold cells: 2,961 after the clock tree stage (signoff-07), mostly on the DMA and
  scan inputs, whose budgets take the full 5% OCV on about 650 ps of clock
  latency at both ends of the path.
- Global-route figures of the top depend on the thread count (top-15).
- Slew at the slice input pins: on signoff-07's finished top 474 of the
  1,016 slice input pins are over 320 ps at SS (worst 903.2 ps, on dispatch
  and scan wires), and flat timing reads 475 pins over the limit behind
  them (top-19). Neither level's sign-off sees these, because the slice's
  timing views carried no pin limit and the slice's own constraints drive
  each input with a BUFx2. Commit c781bfb gives every view pin the kit's
  320 ps limit. On the signoff-09 continuation, the first routed top with
  it, the slice pins over the limit were down to 5 scan inputs, and in
  signoff-10 to the 2 scan inputs above, with flat timing reading 2 pins
  at SS behind them (506 on signoff-08's levels). Flat timing now joins the two halves of every net that crosses into a
  slice (commit 0036b92). Before, it left out that wire and read hold
  misses that were not there (-20.6 ps at FF on signoff-07's levels).
- Icarus 13 does not compile the RTL source itself, so the RTL four-state
  benches run on the Verilog that Yosys writes from it.
- The UPF is read by OpenROAD only for the subset it supports. The supply,
  power-state and state-table commands are checked by the project's
  script for names only.
- Two slice mutants are killed by tests built for them: mutant 104 needs an
  insert and a held pair in consecutive cycles, which the latency run
  asserts, and mutant 90 needs the update stream to fill every issue slot
  (mutant-02). The new checks have not run on netlists.
- The mutant of the power sequencer's slice reset term is killed only by
  the scan_reset run, which holds `scan_en` at 1 across a core reset of a
  single cycle, below the specification's 4-cycle minimum. With a core
  reset of the minimum length the run passes on the mutant, because the
  top is still in reset at the edge it changes. The run is a bench on the
  RTL alone, so at a release the mutant is not killed (mutant-01).
- The protocol models of `make model` have no run record (Protocol
  Models, section 1).

## Closed

- The design specification, the interface specification, the
  integration notes, the design review table and the protocol models, all
  in `doc/`.
- RTL of both levels at full size, frozen at commit 7fc9488 (specification,
  section 8.5). `IN_FLIGHT` is 8 after the first synthesis.
- The testbench passes every run at both levels (bench, gatesim and rtl
  checks of signoff-07 at both levels), and the mutant check kills
  every drawn mutant that is not proved equivalent (mutant-01, mutant-02,
  with the exception above). Coverage is 100% of lines and branches at both
  levels (coverage-01). CI runs coverage from the freeze on. Every run but
  scan_reset fails if `scan_en` leaves 0, which covers the flow's relaxed
  `scan_en` timing.
- Both levels are placed at the real clock, with every clamp gate at its
  slice's port edge, and pass the floorplan and scan check (top-09). Scan
  chains are stitched at both levels and shift through every chain in
  simulation (scan-01).
- The slice is signed off (signoff-04 to signoff-10), and its release run
  passes on signoff-10's build.
- At the top in signoff-10, every check of the sign-off command but
  electrical passes: setup and hold in every mode at every corner, the
  clock pin slew at TT and the port register skew (clocks, 18 of 18 items,
  which failed in signoff-08 at 71.3 ps), the slice LEF comparison
  (macros, which failed in signoff-08), static IR drop, power, DRC in the
  command's 512 windows and LVS.
- `make handoff` writes the GDS, LEF, Liberty at three corners, netlist,
  SPEF and every mode's SDC of both levels, last from the finished
  databases of signoff-10 (commit 243348a), built from empty.
- `make signoff` runs its steps side by side by their inputs and records
  each step's verdict and wall time (signoff-04). The top is synthesized
  and placed on the slice's placement abstract beside the slice's routing
  (signoff-05).
- The top routes clean from an empty build, in 1 hour 57 minutes at 12
  threads and 3 hours 33 minutes after the build's start (signoff-08).

## Building and testing

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the slice through synthesis, placement and scan stitching with the
floorplan and chain checks and a shift through every chain, the top's
synthesis, and the early constraint checks at both levels. Other targets:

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
| `make flat-timing` | flat timing of both levels in `sta` from the finished databases' netlists and parasitics |
| `make bump-sources` | rewrites the bump feed points of `signoff/ase_top.bumps.toml` from the top's database |

Tools: the sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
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
