name,figure,value
dps_slice,bench_cycles,19624
dps_slice,bench_decision_rate,1
dps_slice,bench_enqueue_rate,1
dps_slice,bench_first_segment_latency,9
dps_slice,cell_area_um2,16184.8
dps_slice,core_area_um2,46097.8
dps_slice,die_area_um2,46678.3
dps_slice,excepted_endpoints,17578
dps_slice,exceptions,18
dps_slice,hold_slack_ns,0.006904
dps_slice,max_delays_ns,13.611
dps_slice,period_ns,1.111
dps_slice,power_mw,106.884
dps_slice,setup_slack_ns,0.041667
dps_slice,synth_cells,87069
dps_slice,timed_endpoints,83732
dps_slice,wire_length_um,1.13018e+06
dps_slice_shrink,bench_cycles,19624
dps_slice_shrink,bench_decision_rate,1
dps_slice_shrink,bench_enqueue_rate,1
dps_slice_shrink,bench_first_segment_latency,9
dps_slice_shrink,cell_area_um2,16212.4
dps_slice_shrink,core_area_um2,43086.3
dps_slice_shrink,die_area_um2,43659.3
dps_slice_shrink,excepted_endpoints,17578
dps_slice_shrink,exceptions,18
dps_slice_shrink,hold_slack_ns,0.005667
dps_slice_shrink,max_delays_ns,13.611
dps_slice_shrink,period_ns,1.111
dps_slice_shrink,power_mw,107.384
dps_slice_shrink,setup_slack_ns,0.016456
dps_slice_shrink,synth_cells,87069
dps_slice_shrink,timed_endpoints,83732
dps_slice_shrink,wire_length_um,1.15826e+06
