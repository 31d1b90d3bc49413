name,figure,value
csb_slice,bench_completion_latency_cycles,11
csb_slice,bench_cycles,3255
csb_slice,bench_mixed_end_ns,2925
csb_slice,bench_mixed_start_ns,1249
csb_slice,bench_slice_gbps,604.9
csb_slice,cell_area_um2,4300.58
csb_slice,core_area_um2,8406.3
csb_slice,die_area_um2,8815.59
csb_slice,excepted_endpoints,320
csb_slice,exceptions,11
csb_slice,hold_slack_ns,0.008491
csb_slice,max_delays_ns,11.111
csb_slice,period_ns,1.111
csb_slice,power_mw,40.8075
csb_slice,setup_slack_ns,0.019908
csb_slice,synth_cells,22292
csb_slice,timed_endpoints,22964
csb_slice,wire_length_um,225791
csb_slice_b0,b0_changes,835
csb_slice_b0,bench_completion_latency_cycles,11
csb_slice_b0,bench_cycles,3255
csb_slice_b0,bench_mixed_end_ns,2925
csb_slice_b0,bench_mixed_start_ns,1249
csb_slice_b0,bench_slice_gbps,604.9
csb_slice_b0,cell_area_um2,4358.05
csb_slice_b0,core_area_um2,8406.3
csb_slice_b0,die_area_um2,8815.59
csb_slice_b0,excepted_endpoints,320
csb_slice_b0,exceptions,11
csb_slice_b0,hold_slack_ns,0.005363
csb_slice_b0,max_delays_ns,11.111
csb_slice_b0,period_ns,1.111
csb_slice_b0,power_mw,40.8427
csb_slice_b0,setup_slack_ns,0.0034
csb_slice_b0,synth_cells,22292
csb_slice_b0,timed_endpoints,22964
csb_slice_b0,wire_length_um,227461
csb_top,bench_completion_latency_cycles,11
csb_top,bench_cycles,3255
csb_top,bench_mixed_end_ns,2925
csb_top,bench_mixed_start_ns,1249
csb_top,bench_slice_gbps,604.9
csb_top,cell_area_um2,3549.84
csb_top,core_area_um2,129250
csb_top,die_area_um2,130906
csb_top,excepted_endpoints,284
csb_top,exceptions,8
csb_top,hold_slack_ns,0.009328
csb_top,max_delays_ns,1.111
csb_top,period_ns,1.111
csb_top,power_mw,336.661
csb_top,setup_slack_ns,0.009089
csb_top,synth_cells,15646
csb_top,timed_endpoints,18220
csb_top,wire_length_um,371287
csb_top_b0,b0_changes,1214
csb_top_b0,bench_completion_latency_cycles,11
csb_top_b0,bench_cycles,3255
csb_top_b0,bench_mixed_end_ns,2925
csb_top_b0,bench_mixed_start_ns,1249
csb_top_b0,bench_slice_gbps,604.9
csb_top_b0,cell_area_um2,3651.11
csb_top_b0,core_area_um2,129250
csb_top_b0,die_area_um2,130906
csb_top_b0,excepted_endpoints,284
csb_top_b0,exceptions,8
csb_top_b0,hold_slack_ns,0.006447
csb_top_b0,max_delays_ns,1.111
csb_top_b0,period_ns,1.111
csb_top_b0,power_mw,337.023
csb_top_b0,setup_slack_ns,0.008588
csb_top_b0,synth_cells,15646
csb_top_b0,timed_endpoints,18220
csb_top_b0,wire_length_um,372977
