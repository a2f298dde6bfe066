name,figure,value
mts_hub,bench_conflict_copies_per_cycle,4
mts_hub,bench_conflict_latency_cycles,18
mts_hub,bench_copies_per_cycle,4
mts_hub,bench_cycles,3818
mts_hub,bench_idle_cycles,2000
mts_hub,bench_idle_end_ns,1786
mts_hub,bench_idle_start_ns,304
mts_hub,bench_peak_copies_per_cycle,4
mts_hub,bench_peak_latency_cycles,17
mts_hub,bench_single_slice_copies_per_cycle,1
mts_hub,bench_workload_end_ns,2304
mts_hub,bench_workload_start_ns,452
mts_hub,cell_area_um2,18180.3
mts_hub,core_area_um2,28441.5
mts_hub,die_area_um2,29484.3
mts_hub,excepted_endpoints,1564
mts_hub,exceptions,12
mts_hub,hold_slack_ns,0.005138
mts_hub,max_delays_ns,0.7407
mts_hub,period_ns,0.7407
mts_hub,power_mw,98.4916
mts_hub,setup_slack_ns,0.029523
mts_hub,synth_cells,72999
mts_hub,timed_endpoints,150172
mts_hub,wire_length_um,808638
mts_slice,bench_conflict_copies_per_cycle,4
mts_slice,bench_conflict_latency_cycles,18
mts_slice,bench_copies_per_cycle,4
mts_slice,bench_cycles,3818
mts_slice,bench_idle_cycles,2000
mts_slice,bench_idle_end_ns,1786
mts_slice,bench_idle_start_ns,304
mts_slice,bench_peak_copies_per_cycle,4
mts_slice,bench_peak_latency_cycles,17
mts_slice,bench_single_slice_copies_per_cycle,1
mts_slice,bench_workload_end_ns,2304
mts_slice,bench_workload_start_ns,452
mts_slice,cell_area_um2,3530.81
mts_slice,core_area_um2,8576.61
mts_slice,die_area_um2,8981.35
mts_slice,excepted_endpoints,2992
mts_slice,exceptions,14
mts_slice,hold_slack_ns,0.011627
mts_slice,max_delays_ns,0.7407
mts_slice,period_ns,0.7407
mts_slice,power_mw,27.0593
mts_slice,setup_slack_ns,0.024131
mts_slice,synth_cells,18849
mts_slice,timed_endpoints,23282
mts_slice,wire_length_um,207770
mts_slice_eco,bench_conflict_copies_per_cycle,4
mts_slice_eco,bench_conflict_latency_cycles,18
mts_slice_eco,bench_copies_per_cycle,4
mts_slice_eco,bench_cycles,3818
mts_slice_eco,bench_eco_one_session_conflict_cycles,88
mts_slice_eco,bench_eco_switch_copies_in_flight,283
mts_slice_eco,bench_idle_cycles,2000
mts_slice_eco,bench_idle_end_ns,1786
mts_slice_eco,bench_idle_start_ns,304
mts_slice_eco,bench_peak_copies_per_cycle,4
mts_slice_eco,bench_peak_latency_cycles,17
mts_slice_eco,bench_single_slice_copies_per_cycle,1
mts_slice_eco,bench_workload_end_ns,2304
mts_slice_eco,bench_workload_start_ns,452
mts_slice_eco,cell_area_um2,3538.36
mts_slice_eco,cells_added_or_moved,117
mts_slice_eco,core_area_um2,8576.61
mts_slice_eco,die_area_um2,8981.35
mts_slice_eco,excepted_endpoints,2996
mts_slice_eco,exceptions,14
mts_slice_eco,hold_slack_ns,0.011627
mts_slice_eco,max_delays_ns,0.7407
mts_slice_eco,period_ns,0.7407
mts_slice_eco,power_mw,27.0777
mts_slice_eco,setup_slack_ns,0.014602
mts_slice_eco,synth_cells,18801
mts_slice_eco,timed_endpoints,23286
mts_slice_eco,wire_length_um,208734
mts_top,bench_conflict_copies_per_cycle,4
mts_top,bench_conflict_latency_cycles,18
mts_top,bench_copies_per_cycle,4
mts_top,bench_cycles,3818
mts_top,bench_idle_cycles,2000
mts_top,bench_idle_end_ns,1786
mts_top,bench_idle_start_ns,304
mts_top,bench_peak_copies_per_cycle,4
mts_top,bench_peak_latency_cycles,17
mts_top,bench_single_slice_copies_per_cycle,1
mts_top,bench_workload_end_ns,2304
mts_top,bench_workload_start_ns,452
mts_top,cell_area_um2,2169.55
mts_top,core_area_um2,85772.4
mts_top,die_area_um2,87208.9
mts_top,excepted_endpoints,48
mts_top,exceptions,9
mts_top,hold_slack_ns,0.005146
mts_top,max_delays_ns,0.7407
mts_top,period_ns,0.7407
mts_top,power_mw,214.945
mts_top,setup_slack_ns,0.021649
mts_top,synth_cells,8148
mts_top,timed_endpoints,22409
mts_top,wire_length_um,328319
mts_top_eco,bench_conflict_copies_per_cycle,4
mts_top_eco,bench_conflict_latency_cycles,18
mts_top_eco,bench_copies_per_cycle,4
mts_top_eco,bench_cycles,3818
mts_top_eco,bench_eco_one_session_conflict_cycles,88
mts_top_eco,bench_eco_switch_copies_in_flight,283
mts_top_eco,bench_idle_cycles,2000
mts_top_eco,bench_idle_end_ns,1786
mts_top_eco,bench_idle_start_ns,304
mts_top_eco,bench_peak_copies_per_cycle,4
mts_top_eco,bench_peak_latency_cycles,17
mts_top_eco,bench_single_slice_copies_per_cycle,1
mts_top_eco,bench_workload_end_ns,2304
mts_top_eco,bench_workload_start_ns,452
mts_top_eco,cell_area_um2,2169.55
mts_top_eco,core_area_um2,85772.4
mts_top_eco,die_area_um2,87208.9
mts_top_eco,excepted_endpoints,48
mts_top_eco,exceptions,9
mts_top_eco,hold_slack_ns,0.005146
mts_top_eco,max_delays_ns,0.7407
mts_top_eco,period_ns,0.7407
mts_top_eco,power_mw,215.019
mts_top_eco,setup_slack_ns,0.021649
mts_top_eco,synth_cells,8148
mts_top_eco,timed_endpoints,22409
mts_top_eco,wire_length_um,328319
