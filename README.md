# Ullmannite-ASE

Ullmannite-ASE is the adjacency-set engine of a streaming graph store card.
It keeps the neighbor set of each of 2,048 source vertices free of duplicate
edges under insert, delete and probe operations, two operations per cycle on
256-bit valid/ready streams. It is built in ASAP7 at 800 MHz as two hardened
levels: the always-on top `ase_top` (VDD) with the stream interfaces, the
slice hash and dispatch, the response merge, the power sequencer with its
clamps and a 512-bit DMA feed-through, and eight copies of the slice
`ase_slice` (switched supply VDDS), each with six SRAM macros.

**Signed off at both levels at `v1.1`, the mended design.** One `make
signoff` from a clean clone of commit a95f84b with an empty build (the
closing run signoff-16) gave SIGNOFF PASS at `ase_slice` and at
`ase_top`, and every project check passed on the same build. The
release run (`signoff run --release`) passes at both levels on that
build, and commit a95f84b is tagged `v1.1`. It mends three faults of the design signed off
at `v1.0` (commit f157c1c, signoff-11; design review, F1 to F3): a power
fault empties every response store of the top at one edge (7d69101), an
insert that needs the busy rehash engine waits for it instead of
answering SPILL (2fa987b), and no cell stands between a slice output pin
and its clamp gate (288b8a8). The top's flow since `v1.0` adds its own
leaf buffer for a register far from every leaf (2f2f4d7), repeaters at
global route for wires far from every channel (f12da01), and routed ECO
sessions that change no net while the swaps leave nothing for the
resizer (cb4c2ec, ceca0bd). The routed ECO also widens the top's port
delays to the register that sign-off takes at each corner (ceca0bd),
which brought the DMA input hold at FF from -1.7 ps to +4.7 ps
(signoff-16, section 2). The RTL is frozen at commit 7fc9488 and has
changed since only in 7d69101 and 2fa987b, each for one of those faults.
Commit 3fa0438 adds a testbench case and changes no design file. Its
closing run signoff-17 gave SIGNOFF PASS at both levels with the figures
of signoff-16, but one step of its `make signoff` failed (see the open
items).

![Finished top level, signoff-16 (commit a95f84b)](runs/ase_top_routed.png)

The middle of the spine at a larger scale, from the same database, is in
`runs/ase_top_spine.png`, and the finished slice of signoff-16 in
`runs/ase_slice_routed.png`. The stream and scan wire repeaters stand in
the channels between the slice columns, half way up each slice row.

## Targets and results

The table gives each target of the specification against its measured
figure, with the run and the commit of its scripts. Its sign-off figures
are those that signoff-16 wrote to `runs/signoff.csv`. `runs/runs.csv`
lists every run with its figures, and `runs/*.rst` records each run that
decided something. Figures that rest on the SRAMs' typical-only Liberty
are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 2.0 operations per cycle | 2.0 | signoff-16 (bench) | a95f84b |
| Hit latency, port to port, with the slice's ingress queue empty and no rehash step waiting | at most 11 cycles | 10 for the second lane of a same-slice pair, and more behind queued operations or a waiting rehash step | signoff-16 (bench) | a95f84b |
| DMA latency | exactly 3 `clk_dma` cycles | 3 | signoff-16 (bench) | a95f84b |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, with the power sequencer's unreachable default arm excluded at the top | signoff-16 | a95f84b |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 | signoff-17 | 3fa0438 |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff-17 | 3fa0438 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, from an empty build in every closing run from signoff-04 on; the release run passes on the same build (28 checks) | signoff-16 | a95f84b |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; the release run passes on the same build (29 checks) | signoff-16 | a95f84b |
| Slice setup slack, SS, extracted | 0 ps | +10.2 ps | signoff-16 | a95f84b |
| Slice hold slack, FF, extracted | 0 ps | +6.2 ps | signoff-16 | a95f84b |
| Slice slew, router markers, DRC, LVS, IR drop | 320 ps, 0, no class beyond a stock block's, 0.4% | every item passes (DRC in the command's 48 of 238 windows), IR drop 0.33% | signoff-16 | a95f84b |
| Slice outline | 22,200 to 22,500 um2 | 22,323 um2 (165.024 x 135.270 um) | signoff-16 | a95f84b |
| Slice cells | 46,000 limit | 31,358 | signoff-16 | a95f84b |
| SLVT share | at most 28% of cells | slice 0.7% (206), top 0.2% (62) | signoff-16 | a95f84b |
| Top setup slack, SS, extracted | 0 ps | +10.2 ps, passes in every mode at every corner (slack 35 of 35) | signoff-16 | a95f84b |
| Top hold slack, SS and FF, extracted | 0 ps | +4.7 ps at FF (`dma_i_valid`), +7.7 ps at SS | signoff-16 | a95f84b |
| Top slew | at most 320 ps | no pin over, worst 312.5 ps at SS | signoff-16 | a95f84b |
| Top clock-pin slew at TT | at most 60 ps | 48.1 ps | signoff-16 | a95f84b |
| Top port register skew | at most 62.5 ps (`clk_core`) and 50 ps (`clk_dma`) from the mean | 30.6 ps and 21.2 ps at SS | signoff-16 | a95f84b |
| Top own cells | 28,000 limit | 26,339 | signoff-16 | a95f84b |
| Top router markers | 0 | 0, detailed route 42.7 min at 14 threads, routed ECO 2.0 min with no net rerouted | signoff-16 | a95f84b |
| Top static IR drop | at most 2.0% | VDD 1.59%, VDDS 1.20%, VSS 1.67% at 171.7 mW | signoff-16 | a95f84b |
| Top DRC, LVS | no class beyond a stock block's | both pass (DRC in the command's 512 of 2,556 windows) | signoff-16 | a95f84b |
| Top outline | at most 255,600 um2 | 251,623 um2 (709.776 x 354.510 um, the goal passes) | signoff-16 | a95f84b |
| Top channels | at most 12 um | every channel passes, 9.99 um widest | signoff-16 | a95f84b |
| Top slice output nets with a load other than their clamp gate | 0 | 0 of 488 on the finished top | signoff-16 | a95f84b |
| Scan chains | every flop but synchronizers, about 1,300 a chain at most | slice 4 x 916, top 4 x 807 on `clk_core`, 769 and 770 on `clk_dma`, all 38 chains of the finished netlists shift | scan-01, signoff-16 | b482705, a95f84b |
| Flat timing across the hierarchy | 0 ps in every mode at SS and FF | passes in every mode (func: setup +10.2 ps, hold +7.7 ps at SS and +4.7 ps at FF), no slew pin over 320 ps | signoff-16 | a95f84b |
| Four-state reset and power cycle on the final netlists | no unknown in the top, no DMA beat lost | pass, 1,182 DMA beats checked | signoff-16 | a95f84b |
| Whole build from an empty checkout | within 6 hours | 141 min: slice views after 25.0 min, top GDS after 87 min | signoff-16 | a95f84b |

The design signed off at `v1.0` (signoff-11, commit f157c1c) is recorded
in `runs/signoff-11.rst`.

## Open misses and weaknesses

On signoff-16's build no item of the sign-off command is open. The
misses and weaknesses below are the project's own, each a row of
`signoff/pending` outside the command's checks unless it says otherwise.

- In signoff-17 (3fa0438) the `top-scan-chains` step of `make signoff`
  failed after 36 s in the top's synthesis, after Yosys had written its
  netlist, and its log lost the failing command's message. The
  `top-gds` step built the same stages again and passed, so both levels
  still signed off, but the build took 207 min against 141. The cause is
  not known. The same steps passed when repeated alone on an empty build
  (signoff-17, section 2) (make-signoff-synth).
- A router session on the top's saved detailed route finds 938 M1 and M2
  spacing markers before it changes anything, so every routed ECO that
  changes a net repairs them over the whole die. On signoff-15's routed
  top both ECO sessions stopped in their third pass on DRT-1231 (no access
  point at the SI pin of one register that neither had changed), and on
  top-26's routed top the reroute for one hold cell stood at 696 markers
  at 90% of its first pass (top-27). The cause inside the router is not
  known. The top's flow avoids any such session only while the swaps of
  its routed ECO leave no slew violator and no hold path under 2 ps, as
  in signoff-16 (top-route-reload).
- The routed ECO leaves hold paths between 2 and 6 ps after its swaps
  unrepaired, because a hold cell would send the top to the router again.
  The top's sign-off hold of +4.7 ps in signoff-16 (a95f84b) is such a
  path (`u_dma_stage1/out_valid`, every cell of it RVT)
  (eco-hold-window).
- Only the routed ECO and the later sessions widen the top's port delays
  to sign-off's reference register. The clock tree and global route
  stages time the DMA inputs about 12 ps better than sign-off (11.9 ps on
  top-27, ceca0bd), so their hold repair falls short there, and the routed
  ECO of signoff-16 (a95f84b) made up the difference with 628 swaps. `flow/top/port_budgets.tcl` reads
  arrival procedures of the sign-off command's SDC library
  (`clock_arrival::measure`, `at_vertex`, `edges`), which are not a
  documented interface. A change there stops the top's ECO stage with an
  error (port-budget-stages).
- The routed ECO's repeater session (778d5b3) repeats about 20 lines of
  the incremental routing and overflow reading of the routed ECO and the
  global route stage, because a shared procedure would have changed the
  slice's stages in the middle of signoff-14. Not a pending row.
- DRC runs in the sign-off command's 512 of the top's 2,556 windows and
  48 of the slice's 238 windows, and the other windows are unchecked
  (top-drc-windows, slice-drc-windows).
- Top hold cells: 2,961 after the clock tree stage (signoff-07), mostly on
  the DMA and scan inputs, whose budgets take the full 5% OCV on about
  650 ps of clock latency at both ends of the path.
- Global-route figures of the top depend on the thread count: setup
  +0.2 ps at 12 threads in signoff-11 against +1.7 ps at 8 threads on the
  same clock tree in top-22 (top-15). The flow pins its thread counts, and
  signoff-16 repeated top-26's global route and detailed route figures.
- Icarus 13 does not compile the RTL source itself, so the RTL four-state
  benches run on the Verilog that Yosys writes from it.
- The UPF is read by OpenROAD only for the subset it supports. The supply,
  power-state and state-table commands are checked by the project's
  script for names only.
- Two slice mutants are killed by tests built for them: mutant 104 needs an
  insert and a held pair in consecutive cycles, which the latency run
  asserts, and mutant 90 needs the update stream to fill every issue slot
  (mutant-02). Both runs passed on the netlists of both levels in
  signoff-16 (gatesim).
- The mutant of the power sequencer's slice reset term is killed only by
  the scan_reset run, which holds `scan_en` at 1 across a core reset of a
  single cycle, below the specification's 4-cycle minimum. With a core
  reset of the minimum length the run passes on the mutant, because the
  top is still in reset at the edge it changes. The run is a bench on the
  RTL alone, so at a release the mutant is not killed (mutant-01).
- The pipeline model checks that a deferred insert is answered only once
  lanes stop, not while traffic goes on, and the bound of 6,144 cycles on
  its wait (design specification, section 4.5) is derived, not checked
  (model-01).
- The growth run's second deferral reaches the end of the window before
  the waiting insert's rerun but not its start, and lifts a scoreboard
  mark to send the third insert (bench-02).
- An insert that waits for the rehash engine while a conversion of
  another vertex takes its buddy answers SPILL when it runs again. No test
  sends this case, because the reference model applies lanes in transfer
  order and cannot order the two (bench-01).
- The power run's case of a CFG_READ waiting in the barrier at a power
  fault catches a late barrier flush at fault offsets of 6 and 12 edges,
  which depend on the slice pipeline's timing (bench-01).
- The number of buffers between slice outputs and clamp gates on
  signoff-11's finished top is not known, because that top was not
  rebuilt. Its flow put 230 on the placed top (top-23).

## Closed

- Three faults of the signed-off design are mended, each with a test that
  fails before its fix and passes after it (design review, F1 to F3):
  responses held at a power fault are dropped at one edge (bench-01), an
  insert that needs the busy rehash engine waits for it (bench-01), and no
  cell stands between a slice output pin and its clamp gate (top-23). The
  finished top of signoff-16 has no such cell on any of the 488 nets.
- The order of an inline row is seen at the ports only after a
  conversion and a rehash, in the tombstone count of an insert into a
  bucket whose slot 0 the rehash left EMPTY. The basic run sends such a
  delete and insert in every slice, and fails at both levels when the
  inline unit's insert position is inverted, a change that passed every
  run before (bench-03). The case passed on the netlists of both levels
  in signoff-17 (gatesim).
- The pipeline model defers an insert that needs the busy engine, as the
  slice does, and showed that such an insert can be deferred twice. The
  design specification states it, and the growth run tests it (model-01,
  bench-02).
- The top's routed ECO puts a repeater on each long wire to one load that
  it leaves over the slew limit (778d5b3, signoff-14). Global route puts a
  repeater half way on a stream or scan wire far from every channel
  (f12da01), and in signoff-16 no pin was over the slew limit after
  routing.
- The clock pin slew of `u_merge/skid_valid` at TT (64.9 ps in
  signoff-14) is closed by the top's own leaf buffer for a register far
  from every leaf (2f2f4d7): 48.1 ps worst in signoff-16.
- The DMA input hold at FF (-1.7 ps on top-26's top) is closed by the
  port delays widened to sign-off's reference register in the routed ECO
  (ceca0bd): +4.7 ps in signoff-16 (signoff-16, section 2).
- The scan shift of the top runs on the finished netlists of both levels
  (2f4eb17).
- The design specification, the interface specification, the
  integration notes, the design review table and the protocol models, all
  in `doc/`.
- RTL of both levels at full size, frozen at commit 7fc9488 (specification,
  section 8.5), and changed since only for the faults F1 and F2. `IN_FLIGHT` is 8 after the first synthesis.
- The testbench passes every run at both levels (bench, gatesim and rtl
  checks of signoff-17 at both levels), and the mutant check kills
  every drawn mutant that is not proved equivalent (mutant-01, mutant-02,
  signoff-17, with the exception above). Coverage is 100% of lines and branches at both
  levels (coverage-01, signoff-16). CI runs coverage from the freeze on. Every run but
  scan_reset fails if `scan_en` leaves 0, which covers the flow's relaxed
  `scan_en` timing.
- Both levels sign off from an empty build of one commit, at `v1.0`
  (signoff-11) and at `v1.1` (signoff-16), and the slice has signed off in
  every closing run from signoff-04 on.
- The top's slew at the slice scan inputs (375.1 ps in signoff-10) is
  closed at global route: a load on a slice is measured at its pin, so
  every scan input wire of slices 5, 6 and 7 gets a repeater (commit
  29e1f18, signoff-11).
- `make handoff` writes the GDS, LEF, Liberty at three corners, netlist,
  SPEF and every mode's SDC of both levels, last from the finished
  databases of signoff-16 (commit a95f84b), built from empty.
- `make signoff` runs its steps side by side by their inputs and records
  each step's verdict and wall time (signoff-04). The top is synthesized
  and placed on the slice's placement abstract beside the slice's routing
  (signoff-05).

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
| `make scan-shift-slice`, `make scan-shift-top` | Verilator shift through every chain of the slice's stitched netlist, and of the finished netlists of both levels at the top |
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
