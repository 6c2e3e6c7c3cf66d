name,figure,value
acm,bench_lanes,8
acm,bench_sample_cycles,257
acm,cell_area_um2,9087.48
acm,core_area_um2,39258.8
acm,die_area_um2,40131.9
acm,excepted_endpoints,1736
acm,exceptions,8
acm,hold_slack_ns,0.000487
acm,max_delays_ns,1
acm,period_ns,1
acm,sample_cycles_over_ideal,0
acm,setup_slack_ns,0.042715
acm,synth_cells,47841
acm,timed_endpoints,54666
acm,wire_length_um,434241
