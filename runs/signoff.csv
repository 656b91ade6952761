name,figure,value
dps_slice,bench_cycles,15535
dps_slice,bench_decision_rate,1
dps_slice,bench_enqueue_rate,1
dps_slice,bench_first_segment_latency,10
dps_slice,cell_area_um2,14686.3
dps_slice,core_area_um2,46097.8
dps_slice,die_area_um2,46678.3
dps_slice,excepted_endpoints,17166
dps_slice,exceptions,18
dps_slice,hold_slack_ns,0.007481
dps_slice,max_delays_ns,13.611
dps_slice,period_ns,1.111
dps_slice,power_mw,105.531
dps_slice,setup_slack_ns,0.067136
dps_slice,synth_cells,77544
dps_slice,timed_endpoints,80544
dps_slice,wire_length_um,980831
