name,figure,value
lpm_slice,bench_holdoff_cycles,133
lpm_slice,bench_idle_end_ns,106907
lpm_slice,bench_idle_start_ns,105280
lpm_slice,bench_latency_cycles,7
lpm_slice,bench_lookups_per_kcycle,1000
lpm_slice,bench_sustain_end_ns,105271
lpm_slice,bench_sustain_start_ns,103496
lpm_slice,cell_area_um2,2809.38
lpm_slice,core_area_um2,55692.3
lpm_slice,die_area_um2,57808.7
lpm_slice,excepted_endpoints,7954
lpm_slice,exceptions,18
lpm_slice,hold_slack_ns,0.010251
lpm_slice,max_delays_ns,10.74
lpm_slice,period_ns,0.74
lpm_slice,power_mw,76.0068
lpm_slice,setup_slack_ns,0.083711
lpm_slice,synth_cells,16382
lpm_slice,timed_endpoints,17112
lpm_slice,wire_length_um,468573
lpm_slice_1500,bench_holdoff_cycles,133
lpm_slice_1500,bench_idle_end_ns,100905
lpm_slice_1500,bench_idle_start_ns,99441
lpm_slice_1500,bench_latency_cycles,7
lpm_slice_1500,bench_lookups_per_kcycle,1000
lpm_slice_1500,bench_sustain_end_ns,99432
lpm_slice_1500,bench_sustain_start_ns,97835
lpm_slice_1500,cell_area_um2,2809.38
lpm_slice_1500,core_area_um2,55692.3
lpm_slice_1500,die_area_um2,57808.7
lpm_slice_1500,excepted_endpoints,7954
lpm_slice_1500,exceptions,18
lpm_slice_1500,hold_slack_ns,0.010251
lpm_slice_1500,max_delays_ns,10.666
lpm_slice_1500,period_ns,0.666
lpm_slice_1500,power_mw,77.0784
lpm_slice_1500,setup_slack_ns,0.009711
lpm_slice_1500,synth_cells,16382
lpm_slice_1500,timed_endpoints,17112
lpm_slice_1500,wire_length_um,468573
lpm_slice_512,bench_holdoff_cycles,133
lpm_slice_512,bench_idle_end_ns,72557
lpm_slice_512,bench_idle_start_ns,70930
lpm_slice_512,bench_latency_cycles,7
lpm_slice_512,bench_lookups_per_kcycle,1000
lpm_slice_512,bench_sustain_end_ns,70921
lpm_slice_512,bench_sustain_start_ns,69146
lpm_slice_512,cell_area_um2,2011.31
lpm_slice_512,core_area_um2,38028.4
lpm_slice_512,die_area_um2,39780.8
lpm_slice_512,excepted_endpoints,6019
lpm_slice_512,exceptions,18
lpm_slice_512,hold_slack_ns,0.013158
lpm_slice_512,max_delays_ns,10.74
lpm_slice_512,period_ns,0.74
lpm_slice_512,power_mw,56.5578
lpm_slice_512,setup_slack_ns,0.04246
lpm_slice_512,synth_cells,12061
lpm_slice_512,timed_endpoints,12362
lpm_slice_512,wire_length_um,318062
