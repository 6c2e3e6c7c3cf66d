name,figure,value
acm,bench_lanes,8
acm,bench_sample_cycles,257
acm,cell_area_um2,9057.8
acm,core_area_um2,39271.5
acm,die_area_um2,40144.7
acm,excepted_endpoints,1736
acm,exceptions,8
acm,hold_slack_ns,0.006117
acm,max_delays_ns,1
acm,period_ns,1
acm,power_mw,31.3766
acm,sample_cycles_over_ideal,0
acm,setup_slack_ns,0.041567
acm,synth_cells,48052
acm,timed_endpoints,54670
acm,wire_length_um,474836
