name,figure,value
ase_slice,bench_dma_latency_cycles,3
ase_slice,bench_hit_latency_cycles,10
ase_slice,bench_hot_vertex_stall_cycles,2048
ase_slice,bench_ops_per_cycle,2
ase_slice,bench_rehash_cycles_under_probes,794
ase_slice,bench_rehash_cycles_under_updates,818
ase_slice,cell_area_um2,4024.46
ase_slice,core_area_um2,21678.8
ase_slice,die_area_um2,22322.8
ase_slice,excepted_endpoints,0
ase_slice,exceptions,1
ase_slice,hold_slack_ns,0.006247
ase_slice,period_ns,1.25
ase_slice,power_mw,17.8806
ase_slice,setup_slack_ns,0.010227
ase_slice,synth_cells,30659
ase_slice,timed_endpoints,19927
ase_slice,wire_length_um,290413
ase_top,bench_dma_latency_cycles,3
ase_top,bench_hit_latency_cycles,10
ase_top,bench_hot_vertex_stall_cycles,2048
ase_top,bench_ops_per_cycle,2
ase_top,bench_rehash_cycles_under_probes,794
ase_top,bench_rehash_cycles_under_updates,818
ase_top,cell_area_um2,4070.33
ase_top,core_area_um2,249328
ase_top,die_area_um2,251623
ase_top,excepted_endpoints,24
ase_top,exceptions,11
ase_top,hold_slack_ns,0.004712
ase_top,max_delays_ns,1
ase_top,period_ns,1.25
ase_top,power_mw,171.691
ase_top,setup_slack_ns,0.010216
ase_top,synth_cells,15981
ase_top,timed_endpoints,34109
ase_top,wire_length_um,819315
