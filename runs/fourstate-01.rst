==========================================================
fourstate-01: Four-State Reset and Power Cycle on Netlists
==========================================================

1 Run
=====

The four-state reset and power benches were run in Icarus 13 on the
synthesized netlists of both levels, with ``make fourstate-netlist-reset``
and ``make fourstate-netlist-power`` and the variables
``FOURSTATE_TOP_NETLIST`` and ``FOURSTATE_SLICE_NETLIST`` pointed at
``build/flow/top/1_synth.v`` and ``build/flow/slice/1_synth.v``. They were
run once more on netlists that OpenROAD wrote from the detail-placed
databases of both levels, which carry the scan flops, the repair buffers
and the tap cells. The finished databases did not exist, so the targets'
defaults (netlists written from ``11_finish.odb``) were not run.

Every standard cell is simulated with the kit's RVT model, renamed at run
time for the LVT and SLVT cells. The flops and the clock-gate latch are the
kit's UDPs, which go unknown on an unknown clock or data edge. The SRAMs use
the project's models. The slices are switched off from the testbench. While
VDDS is off, every slice output and every flop output is forced to X, each
flop's UDP is taken to X by a change of its timing-check notifier, and each
SRAM's read register and words are set to X. As VDDS returns, the notifiers
change once more and the forces are released, so each slice flop stays
unknown until the slice reset or its first load clears it. While VDDS is
off, the bench also checks at each rising edge that no slice clock runs and
no slice reset is released, and during the wake it counts the slice clock
edges that each slice takes with its reset asserted.

2 Results
=========

Both benches passed on every netlist. The run times on one thread are given
in the following table.

.. table:: Table 2.1. Bench results

   ====================================== ========= ========= ==========
   Design files                           Bench     Result    Run time
   ====================================== ========= ========= ==========
   RTL as Yosys writes it                 reset     pass      54 s
   RTL as Yosys writes it                 power     pass      36 s
   Synthesized netlists                   reset     pass      106 s
   Synthesized netlists                   power     pass      156 s
   Detail-placed netlists                 reset     pass      127 s
   Detail-placed netlists                 power     pass      220 s
   ====================================== ========= ========= ==========

The power run on the synthesized netlists printed::

   fourstate: 8 slices, 6 slice outputs, 6 slice registers, 3664 slice flop cells, 6 slice memories, 0 top registers, 4775 top flop cells, 0 top memories
   fourstate: op_ready rose 277 cycles after the core reset
   fourstate: 4775 top registers checked from here on
   fourstate: pm_ready_off rose 11 cycles after the last beat
   fourstate: op_ready rose 279 cycles after the off request fell
   fourstate: every slice clocked at least 17 times in reset during the wake
   fourstate: 13200 of 29360 slice registers still unknown after the wake
   fourstate: 1182 DMA beats checked, 762 of them offered in every cycle of the power cycle
   fourstate: errors by check: top registers 0, top outputs 0, DMA 0, slice state 0, traffic 0
   fourstate: PASS

The 29,360 slice registers are the 3,664 flops and the 6 SRAM read
registers of each slice. All of them were unknown as VDDS fell, just before
it returned and just after the release. Every one of the 4,775 top flops was
known from before the off request to the end of the run, at each falling
edge of either clock. Each slice took 17 clock edges in reset during the
wake (16 in WAKE and one in RELEASE), against the 16 that the slice needs.
The wake was followed by eight probes and eight inserts and a STATUS read,
each answered with its expected status.

3 Bad inputs
============

Each check was run once on a copy of a netlist, a model or the bench with
one fault, made in the build folder. The netlist faults were edits of the
synthesized top. The two clamps were opened by tying the A2 pin of their
OA21 gates (``_84_`` and ``_81_`` of ``g_slice[3].u_clamp``) to 1. The
``op_ready`` fault left the B pin of the AND2 ``_639_`` unconnected, and the
merge fault tied its one ``reset`` pin to 0. The clock fault tied the enable
of slice 3's clock gate to 1, and the slice reset fault tied the ``rst_n``
pin of slice 5 to 1. One cell type was renamed to a name that has no model.
The notifier fault removed the notifier lines from the generated tasks of
the power bench, and the reset length fault raised the bench's required
count of reset edges from 16 to 18, because no single-pin fault shortens the
wake without stopping it. The clock-gate fault turned the latch of the
project's model to open on a high clock, and was run with ``make
fourstate-clock-gate``. The outcomes are given in the following table.

.. table:: Table 3.1. Outcomes on bad inputs

   =========================================== ===== ===================================== ======
   Fault                                       Bench Check that reported it                Result
   =========================================== ===== ===================================== ======
   Slice 3 ``resp_valid`` clamp open           power top registers, 1,364 errors           fail
   Slice 3 ``ctl_idle`` clamp open             power top registers, 729 errors             fail
   DMA stage 2 ``out_data[100]`` loads 0       power DMA, 671 errors                       fail
   ``op_ready`` reset gate input open          power top outputs, then no ``op_ready``     fail
   ``op_ready`` reset gate input open          reset control outputs, then no ``op_ready`` fail
   ``u_merge`` reset tied inactive             reset control outputs and answers, 6 errors fail
   ``u_merge`` reset tied inactive             power none                                  pass
   Slice 3 clock gate always enabled           power slice state, 300 errors               fail
   Slice 5 reset tied high                     power top outputs, then no ``op_ready``     fail
   No notifier changes in the supply tasks     power slice state, 1 error                  fail
   Reset length of 18 edges required           power slice state, 1 error                  fail
   Clock-gate model latching while CLK is high clock 39,813 of 200,000 steps differ        fail
   Cell name without a model in the top        reset compile                               fail
   =========================================== ===== ===================================== ======

The open clamp let the unknown valid bit of the switched-off slice into the
response buffer of slice 3::

   fourstate: unknown top register dut.\g_slice[3].u_response_buffer .\g_entry[0].value[0]$_DFF_P_ .QN = x
   fourstate: ERROR at 523.300 ns: 7 top registers hold unknown bits
   fourstate: errors by check: top registers 1364, top outputs 0, DMA 0, slice state 0, traffic 0

The DMA, clock, notifier and reset length faults were reported as::

   fourstate: ERROR at 15.300 ns: DMA beat 4 lost or changed
   fourstate: ERROR at 523.225 ns: 1 slice clocks running and 0 slice resets released with VDDS off
   fourstate: ERROR at 897.600 ns: 13216 of 29360 slice registers unknown as VDDS returned
   fourstate: ERROR at 1272.500 ns: a slice was clocked 17 times in reset, 18 needed

With slice 3's clock running through the off period, no other check
failed, because every slice flop was held unknown and the clamps kept the
slice's outputs out of the top.

The merge without a reset passed the power bench, because its registers
load known values from known inputs before the first check. The reset
bench drives unknown data on the idle operation stream and caught it::

   fourstate: ERROR at 6.975 ns: unknown core output: op_ready 0 rsp_valid x pm_ready_off 0 scan_out 00000000000000000000000000000000000000

Each bench also stops with an error when a netlist or the kit's models are
missing (``fourstate: .../11_finish.odb is missing``) and when Icarus does
not compile the design.

4 Not checked
=============

The final netlists have not been simulated, because neither level has been
finished. Until ``11_finish.odb`` exists at both levels, the two netlist
targets stop with the message above.

The top registers are scanned from the end of the first traffic, not from
the end of the reset, because the response buffer entries and the DMA data
registers have no reset and hold X until they are first loaded. A lost
reset on a register that loads known values from its inputs is therefore
found by the reset bench only.

The project's clock-gate model matches the kit's model for every known
clock. With an unknown clock it holds its latch where the kit's model goes
unknown (19,025 of 200,000 steps), so the netlist benches use the kit's
model. The kit's timing checks are not evaluated and no delays are
annotated, so setup and hold violations do not show in these runs. The
power fault (``pm_power_good`` falling outside OFF) and scan shift are not
part of these benches.
