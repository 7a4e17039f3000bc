run,level,stage_reached,wns_clk_core_ps,wns_clk_dma_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,slvt_pct,outcome
slice-01,ase_slice,6_detail_place,33.4,,0.0,-4.0,n/r,not routed,4642.6,53.6,34566,0.0,report after detailed placement crashed; fixed
slice-02,ase_slice,7_abstract,27.9,,0.0,-3.4,n/r,not routed,4640.8,53.5,34552,0.0,check failed: inline store overlaps bank 1 by 0.03 um; fixed
slice-03,ase_slice,7_abstract,9.3,,0.0,-3.3,n/r,not routed,4645.6,53.6,34592,0.0,check passed
slice-04,ase_slice,7_abstract,25.1,,0.0,-0.5,0.0999,not routed,4290.7,53.7,32510,0.0,new RTL; check and early sign-off passed
slice-05,ase_slice,7_abstract,50.5,,0.0,1.7,0.0989,not routed,3829.8,53.6,29491,0.0,new RTL; check and early sign-off passed
top-01,ase_top,6_detail_place,-906.6,-865.7,-5027337.9,17.8,n/r,not routed,3182.1,73.7,20645,0.4,scan_en timed across clocks; constraints fixed
top-01r,ase_top,6_detail_place,14.9,-115.7,-58693.9,17.8,n/r,not routed,3182.1,73.7,20645,0.4,top-01 database retimed with fixed constraints
top-02,ase_top,6_detail_place,13.9,47.3,0.0,17.9,0.0988,not routed,3152.1,73.1,20303,0.1,check failed: placer ignored the spine regions
top-03,ase_top,5_global_place,-123.3,-98.4,-53153.8,23.4,n/r,not routed,,,,,detailed placement failed: clamp fences too thin (DPL-0017)
top-04,ase_top,5_global_place,50.2,107.9,0.0,23.3,n/r,not routed,,,,,detailed placement failed: fences overlapping at the clamp bands (DPL-0017)
top-05,ase_top,5_global_place,,,,,0.83 (clamp fences),not routed,,,,,stopped: clamp fences did not converge; clamp fences removed
top-06,ase_top,6_detail_place,13.0,38.5,0.0,16.7,n/r,not routed,3209.8,73.1,20600,0.0,DMA and core fences held; repair after legalization; check passed
top-07,ase_top,6_detail_place,10.9,42.2,0.0,16.7,n/r,not routed,3222.7,73.1,20643,0.0,clamp gates moved to a pin on any slice (scan_en); check failed on 5 slices
top-08,ase_top,6_detail_place,-6.1,-15.9,-1081.2,16.7,n/r,not routed,3291.6,73.1,20903,0.2,clamp gates at their own slice outputs; scan_en net became worst path
top-09,ase_top,6_detail_place,7.7,219.7,0.0,18.2,n/r,not routed,3298.8,73.1,20879,0.0,scan_en setup at the shift period in the flow; check passed
slice-10,ase_slice,9_global_route,-3.1,,-3.4,-13.3,0,not routed,4210.5,55.3,33787,0.5,SRAM clocks on leaf nets: 2184 hold buffers and hold missed at global route; SRAM buffers moved to leaf depth
slice-11,ase_slice,10_detail_route,-6.5,,-26.6,10.1,0,stopped (DRT-0255),4042.8,54.6,31468,0.5,detailed route found no path to inline SRAM pins; M4 tracks moved onto the SRAM pins
slice-12,ase_slice,11_finish,13.5,,0.0,-2.3,0,0,4039.1,54.5,31468,0.5,routed clean to GDS and views; hold missed by 2.3 ps at bank 1 write data after extraction
slice-13,ase_slice,12_views,30.5,,0.0,0.1,0,0,4045.6,54.6,31530,0.5,scan chains stitched; routed clean to GDS and views by make; hold +0.1 ps after extraction
top-10,ase_top,9_global_route,4.4,3.9,0.0,8.6,424,not routed,3655.3,73.3,25208,0.8,placed and clock tree on the routed slice views; global route overflow at the west DMA entry; clock skew 443 ps
top-11,ase_top,9_global_route,-57.8,15.3,-267.7,0.6,0,not routed,3983.2,73.4,28531,1.0,DMA end stages 12 um in from the edges; overflow 0; clock skew 508 ps; op_data paths against the late mean arrival
slice-14,ase_slice,12_views,36.7,,0.0,6.2,0,0,4048.9,54.6,31562,0.5,ECO stage 10_eco on the routed database (driver clone and 32 cells); extracted slew at most 286.1 ps at SS and 264.2 ps at FF; hold +6.2 ps
top-12,ase_top,10_detail_route,-28.4,55.8,-242.8,2.1,0,0,3812.9,73.4,26367,0.2,clock distribution laid out from the floorplan; groups balanced at SS; 4325 hold buffers at the tree; cells under the limit; timing figures at global route (after the routed ECO: setup -48.0 ps extracted)
signoff-03,both,11_finish,-40.6,33.4,-460.4,-21.5,0,0,3983.2,73.4,28531,1.0,"make signoff on both levels; slice OPEN (slew only); top FAIL: slack, slew, clock slew, IR, no GDS for DRC/LVS, record; flat timing and four-state netlist reset fail"
handoff-01,both,13_handoff,-40.5,33.4,,,n/r,n/r,,,,,make handoff on copies of slice-14 and the signoff-03 top; views of both levels and SDC of every mode; read back in sta at SS they match sign-off
slice-15,ase_slice,9_global_route,-16.5,,-83.8,-20.2,0,not routed,4085.8,54.8,32059,0.5,port registers on a clock branch of their own; band no narrower than the tree builder's; hold missed at SRAM write data; branch taken out
top-13,ase_top,9_global_route,-20.4,9.0,-201.3,4.0,0,not routed,3940.5,73.4,27265,0.2,port buffers at their pins; stream port registers on trees of their own; slices at their register latency (182.5 ps); second balance on routed parasitics
top-14,ase_top,9_global_route,-25.3,2.1,-107.1,7.4,0,not routed,3944.2,73.4,27335,0.2,as top-13 with input-capturing port registers 20 ps after the mean; no stream port path fails; worst is inside the merge
top-12-layout,ase_top,11_finish,-78.0,125.6,-953.6,6.3,0,no verdict,3812.9,98.0,26367,0.2,fill and GDS on top-12's detailed route (no ECO); signoff lvs passes; signoff drc stopped unfinished after 2 h
ir-01,ase_top,3_pdn,,,,,n/r,not run,,,,,"top grid redrawn from the IR maps; working analysis on the signoff-03 routed top: VDD 1.37%, VDDS 1.20%, VSS 1.54% (old grid 2.47%, 3.30%, 3.53%)"
check-01,ase_slice,6_detail_place,,,,,n/r,n/r,,,,,floorplan check on a copy with bank 1 turned to MY: 4 items failed and exit 1; the placed slice as built passes; a missing file fails
check-02,both,6_detail_place,,,,,n/r,n/r,,,,,project checks on the placed databases of slice-05 and top-06 pass; each was seen to fail on one bad input
coverage-01,both,bench,,,,,n/r,n/r,,,,,line and branch coverage 100% at both levels after two exclusions of code that no input reaches
fourstate-01,both,6_detail_place,,,,,n/r,n/r,,,,,four-state reset and power cycle pass on the synthesized and detail-placed netlists of both levels; final netlists not yet built
fourstate-02,both,11_finish,-40.6,,,-84.9,n/r,n/r,,,,,final netlists: race through the clock tree fixed by 10 ps clock-to-output in the flop models; reset and power cycle pass; flat timing with each level's sign-off constraints
mutant-01,ase_top,bench,,,,,n/r,n/r,,,,,power sequencer mutant 26 killed by a scan_reset run with a 1-cycle core reset and scan_en at 1
scan-01,both,7_scan_chains,,,,,n/r,n/r,,,,,chains stitched on slice-05 and top-06 (4 slice chains of 916 flops; top chains 32 to 37); chain checks and shift simulation pass
sdc-01,ase_slice,6_detail_place,,,,,n/r,n/r,,,,,early sign-off of the slice constraints: port budgets and the clock's driving cell missing; both added
signoff-01,both,6_detail_place,,,,,n/r,n/r,,,,,sign-off configurations tried on the placed databases; structure and grid items found and fixed
signoff-02,ase_slice,11_finish,30.8,,0.0,0.1,0,0,,,,,"first full sign-off of the slice (slice-13): FAIL on corners, clocks, electrical and record"
eco-route-01,ase_slice,10_eco,,,,,n/r,n/r,,,,,"router source read: on a routed database its first passes still cover every tile; a region cut routes in minutes but left 2 spacing markers; no change to the stage"
top-15,ase_top,9_global_route,-7.4,3.8,-60.3,-1.7,0,not routed,3935.5,73.4,27236,0.1,"signoff-04 top re-run from its scan chains at 3 threads: clock tree identical, global route differs from the first route on (signoff-04 at 12 threads: -29.9 ps, TNS -657.6 ps)"
mutant-02,ase_slice,bench,,,,,n/r,n/r,,,,,"slice survivors 22, 90, 104 and 105 killed by new growth, hazard and latency stimulus; 30 of 30 and 20 of 20 in control"
signoff-04,both,10_detail_route,-29.9,26.3,-657.6,8.4,0,71 (unfinished),3933.8,73.4,27223,0.1,"make signoff from an empty build on 2b167ce with --record: slice SIGNOFF PASS (setup +37.0 ps, hold +6.2 ps); top stopped in detailed routing (new grid) after 2 h 56 min; top timing figures at global route"
signoff-05,both,8_cts,7.2,33.1,0.0,8.0,n/r,not routed,3882.4,73.4,26969,0.0,"make signoff from an empty build on e6ad461 (top placed on the slice abstract): slice SIGNOFF PASS again with the same figures in 87 min to its views; top stopped after its clock tree for top-16; top figures at the clock tree"
top-16,ase_top,11_finish (no routed ECO),-43.9,67.6,-459.0,5.0,0,0,3878.7,98.0,25263,0.1,"signoff-04 top from its scan chains with delay cells for hold (a3b3a23): 3,003 hold cells instead of 4,958; routed clean in 2 h 38 min at 12 threads; signoff by kind: hold passes every mode, LVS, grid, placement, power pass, setup -43.9 ps, 128 slew pins; IR, routing, clock-pin slew and DRC (512 of 2,556 windows) pass; clk_dma setup from the flow's extraction"
top-17,ase_top,9_global_route,-29.6,-6.0,-505.3,9.8,0,not routed,3941.4,73.4,25562,0.2,"trial of 4127920 and 810d32b on the top-16 inputs: pin nets kept (no delay cell in any stream input tree), 30% slew margin at global route (434 buffers), clock cells locked at global route (slices within 13 ps of target; variant A without the lock had slices 0 and 4 70 ps late); figures of variant C at 2 threads; variant B (M2 and M3 reserved) stopped with overflow"
signoff-06,both,10_eco (stopped),-34.0,26.6,-410.9,9.7,0,0,3948.5,73.4,25523,0.1,"make signoff from an empty build on 810d32b with --record: slice SIGNOFF PASS again; top routed clean in 2 h 11 min at 12 threads; routed ECO found 63 slew pins at SS (worst 580.6 ps on a port net whose pin buffer placement had replaced) and was stopped rerouting the die; top timing figures at global route"
top-18,ase_top,9_global_route,-5.1,15.8,-13.4,10.0,0,not routed,3953.0,73.4,25582,0.2,"trial of 0c9f796 on the signoff-06 top and slice views: global route repairs again on its own routed estimate (-65.3, -14.3, -5.1 ps by pass); routed ECO swaps tried on signoff-06 routed databases (top hold -6.9 to +6.0 ps with 24 cells and setup -55.9 to -13.3 ps with 37 cells, no route); detailed routing stopped for signoff-07"
signoff-07,both,10_eco (tool error),1.4,5.7,0.0,10.0,0,0,3953.0,73.4,25578,0.2,"make signoff from an empty build on 0c9f796 with --record: slice SIGNOFF PASS a fourth time, views after 72.1 min; top global route met setup after its repair passes; top routed clean in 1 h 41 min at 12 threads, 3 h 17 min after the start; routed ECO swaps took setup from -35.0 to +6.5 ps and hold to +6.4 ps, then the resizer stopped with EST-0104 (fixed in 293a5d4) on 25 slew pins; top timing figures at global route; the top then finished outside make signoff with the ECO of 293a5d4 (1 h 10 min incremental route for 103 nets, setup +4.8 ps, hold +6.8 ps, 25,628 cells, one slew pin at 334.7 ps) and checked by the sign-off command without --record: slack, LVS, DRC (512 windows), power, placement and design checks pass; four-state benches on the final netlists pass"
top-19,ase_top,9_global_route,1.8,20.2,0.0,10.0,0,not routed,4070.0,73.5,26298,0.2,"trial of c781bfb (slice view input pins limited to 320 ps) from signoff-07 top 4_scan and slice views, 3 threads: no slice input pin over 320 ps at the global-route estimate (454 in signoff-07); also on signoff-07 finished top: clk_dma trim of 40a4a7d (10 swaps, port skew 54.8 to 32.7 ps, clocks pass but for the stale pending row) and flat timing with joined crossing nets (FF hold -20.6 to +6.2 ps; slew 475 pins over at SS)"
signoff-08,both,top sign-off (SIGNOFF FAIL),12.7,114.7,0.0,6.8,0,0,4002.1,98.0,25546,0.3,"make signoff from an empty build on 40a4a7d with --record: slice SIGNOFF PASS a fifth time (release run passes too), views after 75.7 min; top global route +0.3 ps with BUFx16f stream drivers; routed clean in 7,028 s at 12 threads; routed ECO with clk_dma trim (11 swaps, groups within 17.1 ps), 18 cells added and 47 nets rerouted (3,824 s), 27 stream-wire slew pins left at SS (worst 422.5 ps); GDS after 4 h 54 min; scan shift, four-state, SLVT, outline and bump checks pass; top sign-off: slack, LVS, DRC (512 windows), power, grid pass; electrical open (slew); clocks fail on one TT clock pin (71.3 ps) and the stale port-skew row (skew itself passes); macros fail on the unused abstract master; IR passes (VDD 1.70%, VDDS 1.20%, VSS 1.66%), routing passes; record fails only on its stale pending row after writing the top's figures; top sign-off ended after 6 h 40 min; flat step stopped at the session end"
top-20,ase_top,9_global_route,1.6,69.2,0.0,10.0,0,not routed,4019.1,73.4,25695,0.1,"clock tree of fea2147 and global route of 9cc483e on signoff-08's top 7_scan_chains.odb and slice views (4, 8 and 2 threads): 2 far registers moved to a nearer leaf, slice abstract master removed, 219 stream wire repeaters, slew pass on the routed estimate (128 pins repaired); fresh routed estimate: 1 top pin over 320 ps (8 on signoff-08's), worst stream load 282.1 ps (383.7); without the slew pass setup -3.0 ps, 2 pins over"
signoff-09,both,top 9_global_route (failed),,,,,,not routed,,,,,"make signoff from an empty build on 9cc483e: slice SIGNOFF PASS a sixth time (setup +35.5 ps, hold +6.2 ps), views after 68.3 min; the top's global route stopped in its new slew pass (RSZ-0074, a route short of 3 of 34 pins), mended in 60eb88e; make signoff ended after 104 min"
signoff-09-cont,ase_top,11_finish,10.7,81.9,0.0,8.1,0,0,4099.4,98.0,26575,0.3,"top finished outside make signoff from signoff-09's clock tree database on 60eb88e (its global route from the 8-thread trial; detailed route 88.9 min, routed ECO 90.4 min with 18 nets rerouted): 5 slew pins at SS, worst 375.1 ps, all on scan wires into slices 5 and 6, no stream wire pin; sign-off subset: macros, LVS, grid, placement, equiv and structure pass; flat setup and hold pass in every mode, slew 5 pins; four-state, SLVT, outline and bump checks pass"
top-21,ase_top,9_global_route,2.6,27.8,0.0,10.0,0,not routed,4100.9,73.5,26602,0.3,"global route of 47275d6 on signoff-09's clock tree database and slice views (8 threads): 458 repeaters (408 on stream wires, 50 on scan wires), overflow 0; fresh routed estimate: no pin over 320 ps (worst 295.1 ps), no slice pin over 226 ps; on the finished top of signoff-09's continuation, the worst clock pin slew at TT on the flow's extraction is 42.4 ps"
top-22,ase_top,9_global_route,1.7,1.5,0.0,10.0,0,not routed,4099.2,73.5,26597,0.1,"global route with slice loads measured at their pins on signoff-10's clock tree database and slice views (8 threads, niced beside signoff-10): 470 repeaters (458 in signoff-10), every scan input wire of slices 5, 6 and 7 has one; top-21 had measured these wires to the slice origin and placed none on them, which its fresh routed estimate (no slice pin over 226 ps) did not show"
signoff-10,both,top sign-off (SIGNOFF FAIL),10.5,72.7,0.0,7.9,0,0,4104.7,98.0,26625,0.2,"make signoff from an empty build on 243348a with --record: slice SIGNOFF PASS a seventh time, views after 81.1 min, slice release run passes on the same build; top global route 458 repeaters, +0.6 ps; detailed route 98.6 min at 14 threads; routed ECO 63.9 min with 20 nets rerouted, 6 slew pins before (scan wires into slices 5 and 6 without repeaters, measured to the slice origin), 2 after (worst 375.1 ps); GDS after 4 h 44 min; top sign-off: 28 checks pass, electrical fails on the 2 scan input pins; flat setup and hold pass, slew 2 pins; scan shift, four-state, SLVT, outline and bump checks pass; whole build 388 min"
signoff-11,both,top sign-off (SIGNOFF PASS),10.9,65.9,0.0,6.1,0,0,4102.6,98.0,26618,0.3,"make signoff from an empty build on f157c1c with --record: slice SIGNOFF PASS an eighth time (setup +35.5 ps, hold +6.2 ps), views after 62.9 min, slice release run passes; top global route 470 repeaters (every scan input wire of slices 5 to 7), +0.2 ps, overflow 0; detailed route 87.1 min at 14 threads, no violation; routed ECO 6.1 min, 1 slew pin fixed by a swap, no net rerouted; GDS after 3 h 19 min; top SIGNOFF PASS (29 checks: setup +10.9 ps SS, hold +6.1 ps FF, no slew pin over 320 ps, clock pin slew 42.1 ps, IR VDD 1.72%, VDDS 1.20%, VSS 1.59%, power 171.6 mW, DRC 512 windows, LVS); scan shift, four-state netlist reset and power cycle, flat timing (every mode, SS and FF, no slew pin), SLVT, outline, bump sources and UPF pass; whole build 336 min"
top-23,ase_top,7_scan_chains,-2.9,,-6.2,6.5,n/r,not routed,,,,,"placed top of 288b8a8 against that of 7ebd03d (4 threads each, placement abstract): slice output nets do-not-touch from global placement on; other loads on the 488 slice output nets 0 against 230 BUFx3; clk_core setup +11.6 ps at 6_detail_place (+16.9 old), -2.9 ps at 7_scan_chains (+24.4 old), within placement variation at 6_detail_place"
slice-16,ase_slice,11_finish,31.5,,0.0,6.1,0,0,4022.7,54.6,31369,0.5,"slice from an empty build on 2fa987b (deferred rehash, 6 threads): detailed route 2,175 s, routed ECO 18 hold swaps; slice sign-off with the testbench of b854e37: SIGNOFF PASS (28 checks, IR 0.29%)"
signoff-12,both,top 10_detail_route (failed),-17.5,50.2,-78.3,10.0,0,not routed,4077.5,73.4,26410,0.1,"make signoff from an empty build on 288b8a8 with --record: slice rebuilt at 12 threads with slice-16's figures (+31.5 ps, +6.1 ps), slice SIGNOFF PASS (27 checks); top slice output nets 0 other loads at every stage; top clock tree +1.3 ps, global route -17.5 ps (flow func mode, isolate to scan_out), overflow 0, 463 repeaters; detailed route stopped on DRT-0073 at the clk_core pins of six slices, the slice being 164.970 um wide (not whole M5 pitches); mended in 291e690"
signoff-13,both,top 10_eco (stopped),10.3,,0.0,6.8,0,0,,,,,"make signoff from an empty build on 291e690 with --record: slice 165.024 x 135.270 um, SIGNOFF PASS (27 checks, setup +10.2 ps, hold +6.2 ps, IR 0.33%); top pin access found for every slice clk_core; global route +9.2 ps, overflow 0; detailed route 3,083 s at 14 threads, 0 markers; routed ECO -15.0 ps to +10.3 ps by swaps, 2 slew pins (339.8 ps) in repair with 14 nets rerouting when the run was stopped at the session end; no cell on slice output nets at any stage"
signoff-14,both,top sign-off (SIGNOFF FAIL),6.5,,0.0,5.8,0,0,4074.6,98.0,26369,0.3,"make signoff from an empty build on 90cab5b with --record, continued on the same build at 778d5b3: slice SIGNOFF PASS (27 checks, +10.2 ps, +6.2 ps), views after 27.2 min; top detailed route 2,981 s, 0 markers; routed ECO left 2 slew pins at 339.8 ps (scan inputs of slice 4, 148 um of M3 west of the slice); repeater session of 778d5b3 put 2 BUFx6f in that strip, 0 slew pins; top sign-off 27 passed, failed clocks: clock pin slew at TT 64.9 ps (limit 60) at u_merge/skid_valid CLK, also the latest port register (49.8 ps of 62.5); setup +6.5 ps, hold +5.8 ps, IR 1.67%, DRC and LVS pass; flat timing, four-state netlist, scan shift, SLVT, outline, bump sources and clamp checks pass"
top-24,ase_top,10_eco (stopped),11.8,,0.0,6.5,0,0,,,,,"make top-gds of c82a566 on a copy of signoff-14's build (top rebuilt from the clock tree): own leaf buffer for u_merge/skid_valid (54.8 um from its leaf); global route +2.3 ps, hold +10.0 ps, 26,317 cells; detailed route 2,879 s at 14 threads, 0 markers; routed ECO -3.9 ps before its swaps, +11.8 ps and hold +6.5 ps after, 2 slew pins (340.1 ps, scan inputs of slice 4) left for the repeater session; stopped at the session end; recorded in signoff-14, section 5"
signoff-15,both,top 10_eco (failed),11.8,,0.0,6.5,0,787 at the stop,4067.7,73.4,26317,0.2,"make signoff from an empty build on da426e1 with --record: slice SIGNOFF PASS (27 checks), figures of signoff-14 digit for digit, views after 25.4 min; top global route +2.3 ps and hold +10.0 ps as in top-24 (own leaf buffer for u_merge/skid_valid); detailed route 2,945 s at 14 threads, 0 markers; routed ECO swaps -3.9 ps to +11.8 ps, resizer 10 buffers on 16 other nets, none on the 2 slew pins (340.1 ps); whole-die detailed route of 20 nets stopped in its third pass on DRT-1231 (no access point, SI of an untouched register of g_slice[4].u_response_buffer); every later step failed; a router session on the clean 10_detail_route.odb finds 938 M1/M2 spacing markers in its first pass"
top-25,ase_top,10_eco_repeaters (failed),11.8,,0.0,6.5,0,782 at the stop,4067.7,73.4,26317,0.2,"routed ECO and repeater session of cb4c2ec by hand on a copy of signoff-15's routed top, 14 threads: ECO left the 2 slew pins to the repeater session and changed no net (3 min, setup +11.8 ps, hold +6.5 ps); repeater session put 2 BUFx6f west of slice 4 and routed 4 nets; its detailed route stopped in the third pass (787, 782) on the DRT-1231 of signoff-15 at the same pin"
top-26,ase_top,10_eco_repeaters,10.1,70.3,0.0,7.5,0,0,4070.3,73.4,26339,0.2,"global route, detailed route and both ECO sessions of f12da01 by hand on signoff-15's clock tree at the flow's thread counts: 7 half-way repeaters on wires far from every channel (4 on slice 4's scan inputs in the west strip); global route +0.9 ps, hold +10.0 ps, overflow 0; detailed route 2,513 s, 0 markers; no slew pin after routing (312.5 ps worst); ECO swaps 0.0 ps to +10.1 ps, hold +7.5 ps, no net changed, repeater session 0 repeaters; finished and signed off on signoff-15's build (slice of da426e1): SIGNOFF FAIL, 27 passed, failed slack (hold at FF -1.7 ps, 17 DMA inputs to u_dma_stage1, every mode) and clocks (only the stale pending row of the clock pin slew, which now passes); setup +10.2 ps, 171.8 mW; flat timing fails the same hold; scan shift, four-state netlist, SLVT, outline, finish and bump checks pass"
top-27,ase_top,11_finish,10.1,70.3,0.0,4.5,0,0,4070.3,73.4,26339,0.2,"routed ECO, repeater session and finish of ceca0bd by hand on a copy of top-26's routed top, 14 threads: the flow's two-corner session had referred the DMA port delays to a clk_dma register 11.9 ps (early arrival) after sign-off's one-corner choice; with the port delays widened, ECO hold -10.5 ps before its swaps, 628 LVT-to-RVT swaps to +4.5 ps (u_dma_stage1/out_valid, every cell RVT); a first try with the resizer's 6 ps hold margin added 1 hold cell and its whole-die detailed route stood at 696 markers at 90% of the first pass when stopped; with the resizer's margin at 2 ps no net changed; FF-alone timing +4.7 ps; sign-off's timing checks pass but for the three stale FF hold rows"
signoff-16,both,top sign-off (SIGNOFF PASS),10.2,70.3,0.0,4.7,0,0,4070.3,98.0,26339,0.2,"make signoff from an empty build on a95f84b with --record: slice SIGNOFF PASS (27 checks, +10.2 ps, +6.2 ps, figures of signoff-15), views after 25.0 min; top global route +0.9 ps, hold +10.0 ps; detailed route 2,561 s at 14 threads, 0 markers; routed ECO 628 hold swaps, no net changed; repeater session 0 repeaters; top SIGNOFF PASS (28 checks: setup +10.2 ps SS, hold +4.7 ps FF, clock pin slew 48.1 ps at TT, port skew 30.6 and 21.2 ps, worst slew 312.5 ps, IR VDD 1.59%, VDDS 1.20%, VSS 1.67%, 171.7 mW, DRC 512 windows, LVS); flat timing (FF hold +4.7 ps), scan shift, four-state netlist, SLVT, outline, clamp and bump checks pass; whole build 141 min"
bench-03,both,bench,,,,,n/r,n/r,,,,,"inline insert position inverted (ase_inline_unit stage 2 condition negated) passed every run of fce4473 at the top; the basic run's new slot position case (delete and insert in a bucket after a rehash, every slice) fails on it at both levels with a tombstone count of 1 against 0, and passes on the RTL (top 14 of 14, slice 13 of 13)"
signoff-17,both,top sign-off (SIGNOFF PASS),10.2,70.3,0.0,4.7,0,0,4070.3,98.0,26339,0.2,"make signoff from an empty build on 3fa0438 (testbench case of bench-03 only), without --record: slice SIGNOFF PASS (28 checks, +10.2 ps, +6.2 ps, mutants 30 of 30 and 20 of 20); top SIGNOFF PASS (29 checks, figures of signoff-16, gatesim 20 of 20, mutants 30 of 30 and 20 of 20); the top-scan-chains step failed after 36 s in the top's synthesis, cause not known, and top-gds rebuilt the same stages and passed; detailed route 3,620 s at 14 threads; every other step passed; whole build 207 min"
