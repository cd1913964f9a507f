name,figure,value
lpm_slice,bench_holdoff_cycles,133
lpm_slice,bench_idle_end_ns,106907
lpm_slice,bench_idle_start_ns,105280
lpm_slice,bench_latency_cycles,7
lpm_slice,bench_lookups_per_kcycle,1000
lpm_slice,bench_sustain_end_ns,105271
lpm_slice,bench_sustain_start_ns,103496
lpm_slice,cell_area_um2,2944.61
lpm_slice,core_area_um2,55692.3
lpm_slice,die_area_um2,57808.7
lpm_slice,excepted_endpoints,550
lpm_slice,exceptions,16
lpm_slice,hold_slack_ns,0.013113
lpm_slice,max_delays_ns,0.74
lpm_slice,period_ns,0.74
lpm_slice,power_mw,76.1699
lpm_slice,setup_slack_ns,0.063216
lpm_slice,synth_cells,16968
lpm_slice,timed_endpoints,14578
lpm_slice,wire_length_um,466263
lpm_slice_eco1,bench_holdoff_cycles,133
lpm_slice_eco1,bench_idle_end_ns,106907
lpm_slice_eco1,bench_idle_start_ns,105280
lpm_slice_eco1,bench_latency_cycles,7
lpm_slice_eco1,bench_lookups_per_kcycle,1000
lpm_slice_eco1,bench_sustain_end_ns,105271
lpm_slice_eco1,bench_sustain_start_ns,103496
lpm_slice_eco1,cell_area_um2,2960.44
lpm_slice_eco1,core_area_um2,55692.3
lpm_slice_eco1,die_area_um2,57808.7
lpm_slice_eco1,excepted_endpoints,550
lpm_slice_eco1,exceptions,16
lpm_slice_eco1,hold_slack_ns,0.00856
lpm_slice_eco1,max_delays_ns,0.74
lpm_slice_eco1,period_ns,0.74
lpm_slice_eco1,power_mw,76.1741
lpm_slice_eco1,setup_slack_ns,0.042447
lpm_slice_eco1,synth_cells,16364
lpm_slice_eco1,timed_endpoints,14644
lpm_slice_eco1,wire_length_um,469266
