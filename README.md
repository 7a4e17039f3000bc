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
build in signoff-04 (commit 2b167ce), reproduced in signoff-05 to
signoff-09, and its release run passes (signoff-08, commit 40a4a7d). The
top is not. The last closing run that finished the top, signoff-08
(runs/signoff-08.rst, commit 40a4a7d), ended in SIGNOFF FAIL with 26
checks passed: setup and hold in every mode at every corner, static IR
drop, LVS, DRC in the command's 512 of 2,556 windows, power, the power
grid, routing, placement, the port register skew and the constraint and
design checks. It failed 27 slew pins at SS at the far ends of stream
wires (worst 422.5 ps against 320 ps), one clock pin at 71.3 ps at TT
against 60 ps, and the slice LEF comparison, which met an unused abstract
master left in the database. The fixes of commits fea2147, 9cc483e and
60eb88e address each of them (top-20). The next closing run, signoff-09
(runs/signoff-09.rst), stopped in the top's global route on an error of
the new slew pass, which commit 60eb88e mends. Its top was then finished
outside `make signoff` from the run's own clock tree database with the
scripts of 60eb88e (the signoff-09 continuation). There no stream wire is
left over the slew limit, the slice LEF comparison passes, and the only
slew pins left at SS are 5 on the scan wires into two south slices (worst
375.1 ps by the flow's extraction), which commit 47275d6 addresses but
which has not been run. The four-state benches on the final netlists, the
project's layout checks and flat timing's setup and hold pass on that
continuation, and of the sign-off command's checks that ran on it
(slack in every mode at every corner, DRC, LVS, macros, grid, placement,
parasitics, corners, equivalence and structure) only electrical fails, on
those 5 scan wire pins; the top's whole sign-off run was not made on it. Every miss stands in
`signoff/pending` and in the list below. The RTL is frozen at commit
7fc9488.

![Finished top level of the closing run signoff-08 (commit 40a4a7d), from an empty build](runs/ase_top_routed.png)

The top of the signoff-09 continuation (commit 60eb88e), with the stream wire
repeaters in the middle channel, is in `runs/ase_top_signoff09.png`.
The middle of the spine at a larger scale, from signoff-08's database, is in
`runs/ase_top_spine.png`. The response buffers west and east of the
middle start the register paths into the local queue that global route
closes only with its repair passes (signoff-07, signoff-08).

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
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage-01 | bda38df |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 | mutant-01 | ecfc57f |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | mutant-02 | 1246cd0 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; the release run passes too (29 checks) | signoff-04 to signoff-09 | 2b167ce, e6ad461, 810d32b, 0c9f796, 40a4a7d, 9cc483e |
| Slice setup slack, SS, extracted | 0 ps | +35.5 ps | signoff-07 | 0c9f796 |
| Slice hold slack, FF, extracted | 0 ps | +6.2 ps | signoff-07 | 0c9f796 |
| Slice slew | at most 320 ps | every slew item passes | signoff-07 | 0c9f796 |
| Slice router markers, DRC, LVS | 0, no class beyond a stock block's | 0, DRC and LVS pass | signoff-07 | 0c9f796 |
| Slice static IR drop | at most 0.4% | passes | signoff-07 | 0c9f796 |
| Slice outline | 22,200 to 22,500 um2 | 22,367 um2 (165.024 x 135.540 um) | signoff-07 | 0c9f796 |
| Slice cells | 46,000 limit | 31,543 | signoff-07 | 0c9f796 |
| SLVT share | at most 28% of cells | slice 0.5%, top 0.3% (74 of 26,575) | signoff-09 continuation | 60eb88e |
| Top setup slack, SS, extracted | 0 ps | passes in every mode at every corner (slack 35 of 35); +12.7 ps in signoff-08 | signoff-09 continuation; signoff-08 | 60eb88e; 40a4a7d |
| Top hold slack, SS and FF, extracted | 0 ps | passes in every mode at every corner (slack 35 of 35); +6.8 ps in signoff-08 | signoff-09 continuation; signoff-08 | 60eb88e; 40a4a7d |
| Top slew | at most 320 ps | flow extraction: 5 pins over at SS, worst 375.1 ps, all on the scan wires into slices 5 and 6, none on a stream wire; signoff-08: 27 pins, worst 422.5 ps, all on stream wires | signoff-09 continuation; signoff-08 | 60eb88e; 40a4a7d |
| Top clock-pin slew at TT | at most 60 ps | 1 of 4,775 pins over, 71.3 ps at slice 0's `resp_credit` flop (55.0 ps worst on signoff-07's finished top, top-19) | signoff-08 | 40a4a7d |
| Top port register skew | at most 50 ps from the mean | passes at every corner with the routed ECO's `clk_dma` trim (54.8 ps at SS without it, signoff-07) | signoff-08 | 40a4a7d |
| Top own cells | 28,000 limit | 26,575, with 408 stream wire repeaters | signoff-09 continuation | 60eb88e |
| Top router markers | 0 | 0, detailed route 88.9 min at 12 threads, routed ECO 18 nets | signoff-09 continuation | 60eb88e |
| Top static IR drop | at most 2.0% | VDD 1.70%, VDDS 1.20%, VSS 1.66% (the command's ir check passes) | signoff-08 | 40a4a7d |
| Top DRC, LVS | no class beyond a stock block's | both pass (DRC in the command's 512 of 2,556 windows) | signoff-09 continuation; signoff-08 | 60eb88e; 40a4a7d |
| Top outline | at most 255,600 um2 | 252,006 um2 (the goal passes) | signoff-08 | 40a4a7d |
| Top channels | at most 12 um | every channel passes (9.99 um widest in signoff-03) | signoff-07, top finished on 293a5d4 | 0c9f796, 293a5d4 |
| Scan chains | every flop but synchronizers, about 1,300 a chain at most | slice 4 x 916, top 4 x 807 on `clk_core`, 769 and 770 on `clk_dma`, all 38 chains of the finished top shift | scan-01, signoff-08 | b482705, 40a4a7d |
| Flat timing across the hierarchy | 0 ps in every mode at SS and FF | setup and hold pass in every mode (func: setup +10.7 ps, hold +7.4 ps at SS and +6.2 ps at FF); slew 5 pins over 320 ps at SS (worst 375.25 ps) on the slice scan input wires (506 pins in signoff-08) | signoff-09 continuation | 60eb88e |
| Four-state reset and power cycle on the final netlists | no unknown in the top, no DMA beat lost | pass, 1,182 DMA beats checked | signoff-09 continuation; signoff-08 | 60eb88e; 40a4a7d |
| Whole build from an empty checkout | within 6 hours | not met: signoff-09 had the slice views after 68.3 min and stopped in the top's global route; its continuation (detailed route 88.9 min, routed ECO 90.4 min, finish 18 min) puts a whole build at about 6 h 40 min, or about 5 h 15 min with no rerouting ECO | signoff-09 | 9cc483e, 60eb88e |

## Open misses

- Top slew: on signoff-08's finished top 27 pins at SS were over the
  limit (worst `output1619/A` at 422.5 ps), all at the far ends of 16
  stream wires whose own resistance sets the slew (top-20). Commits
  9cc483e and 60eb88e put a repeater half way along each long stream wire
  and repair slew once more on the routed estimate at global route. On the
  signoff-09 continuation no stream wire pin is over the limit, and the
  flow's extraction reads 5 pins at SS (2 at FF), worst
  `g_slice[5].u_slice/scan_in[0]` at 375.1 ps, all on the 137 to 144 um
  wires from the south-edge scan pin buffers to the scan inputs of slices
  5 and 6. Commit 47275d6 gives those wires repeaters too; it has not been
  run.
- Top clock-pin slew: one of 4,775 clock pins at 71.3 ps at TT against
  60 ps on signoff-08's top, slice 0's `resp_credit` flop, which the tree
  builder had hung on a leaf buffer 80.1 um away. Commit fea2147 moves
  every register more than 40 um from its leaf buffer to the nearest leaf
  of its tree (one moved in signoff-09).
- Slice LEF comparison at the top: signoff-08's database held the
  placement abstract's `ase_slice` master beside the routed view's.
  Commit fea2147 removes it, and the sign-off command's macros check
  passes on the signoff-09 continuation.
- `runs/signoff.csv` has the top's rows from signoff-08 (setup slack
  +12.7 ps, hold +6.8 ps, 171.3 mW). The signoff-09 continuation's
  sign-off ran a subset of the checks and wrote no rows.
- The whole build does not meet 6 hours. signoff-09 had the slice's views
  after 68.3 minutes (75.7 in signoff-08). On its continuation the top's
  detailed route took 88.9 minutes at 12 threads and the routed ECO 90.4
  minutes, most of it five passes of the incremental route over the whole
  die for 18 nets, beside a CI run. A whole build would then end the top's
  sign-off after about 6 hours 40 minutes, or about 5 hours 15 minutes
  with no net left for the routed ECO to route (signoff-08's sign-off
  time). The top's detailed route and ECO take 14 threads from commit
  ce241a4, which has not been run.
- Release: the slice's `signoff run --release` passes (signoff-08). The
  top's release run waits for a closing run that finishes the top, and no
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
  it, the slice pins over the limit are down to the 5 scan inputs above,
  and flat timing reads 5 pins at SS behind them (506 on signoff-08's
  levels). Flat timing now joins the two halves of every net that crosses into a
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
- The slice is signed off (signoff-04 to signoff-09), and its release run passes (signoff-08).
- `make handoff` writes the GDS, LEF, Liberty at three corners, netlist,
  SPEF and every mode's SDC of both levels, last from the finished
  databases of signoff-08, built from empty.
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
