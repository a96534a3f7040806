name,figure,value
dds_slice,bench_cycles,10636
dds_slice,bench_peak_end_ns,9446
dds_slice,bench_peak_start_ns,5205
dds_slice,bench_sample_interval_cycles,24
dds_slice,cell_area_um2,3886.36
dds_slice,core_area_um2,11547.7
dds_slice,die_area_um2,11780.9
dds_slice,excepted_endpoints,0
dds_slice,exceptions,4
dds_slice,hold_slack_ns,0.004758
dds_slice,period_ns,0.88889
dds_slice,power_mw,28.904
dds_slice,setup_slack_ns,0.105446
dds_slice,synth_cells,28534
dds_slice,timed_endpoints,21248
dds_slice,wire_length_um,122233
dds_slice_eco,bench_cycles,10636
dds_slice_eco,bench_peak_end_ns,9446
dds_slice_eco,bench_peak_start_ns,5205
dds_slice_eco,bench_sample_interval_cycles,24
dds_slice_eco,cell_area_um2,3835.58
dds_slice_eco,core_area_um2,11547.7
dds_slice_eco,die_area_um2,11780.9
dds_slice_eco,excepted_endpoints,0
dds_slice_eco,exceptions,4
dds_slice_eco,hold_slack_ns,0.007215
dds_slice_eco,period_ns,0.88889
dds_slice_eco,power_mw,28.4671
dds_slice_eco,setup_slack_ns,0.111042
dds_slice_eco,synth_cells,28534
dds_slice_eco,timed_endpoints,21248
dds_slice_eco,wire_length_um,122044
dds_top,bench_peak_end_ns,62273
dds_top,bench_peak_start_ns,57918
dds_top,bench_sample_interval_cycles,24
dds_top,cell_area_um2,2058.23
dds_top,core_area_um2,131989
dds_top,die_area_um2,133564
dds_top,excepted_endpoints,1352
dds_top,exceptions,22
dds_top,hold_slack_ns,0.006938
dds_top,max_delays_ns,34.8889
dds_top,period_ns,0.88889
dds_top,power_mw,238.659
dds_top,setup_slack_ns,0.038605
dds_top,synth_cells,10544
dds_top,timed_endpoints,25052
dds_top,wire_length_um,176219
dds_top_eco,bench_peak_end_ns,62273
dds_top_eco,bench_peak_start_ns,57918
dds_top_eco,bench_sample_interval_cycles,24
dds_top_eco,cell_area_um2,2050.9
dds_top_eco,core_area_um2,131989
dds_top_eco,die_area_um2,133564
dds_top_eco,excepted_endpoints,1256
dds_top_eco,exceptions,22
dds_top_eco,hold_slack_ns,0.004154
dds_top_eco,max_delays_ns,34.8889
dds_top_eco,period_ns,0.88889
dds_top_eco,power_mw,235.15
dds_top_eco,setup_slack_ns,0.026222
dds_top_eco,synth_cells,10784
dds_top_eco,timed_endpoints,24844
dds_top_eco,wire_length_um,182156
