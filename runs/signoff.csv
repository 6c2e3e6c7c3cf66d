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
acm_1_1,bench_lanes,8
acm_1_1,bench_sample_cycles,257
acm_1_1,cell_area_um2,9111.58
acm_1_1,core_area_um2,39271.5
acm_1_1,die_area_um2,40144.7
acm_1_1,excepted_endpoints,1744
acm_1_1,exceptions,8
acm_1_1,hold_slack_ns,0.006118
acm_1_1,max_delays_ns,1
acm_1_1,period_ns,1
acm_1_1,power_mw,31.4008
acm_1_1,sample_cycles_over_ideal,0
acm_1_1,setup_slack_ns,0.041563
acm_1_1,synth_cells,47933
acm_1_1,timed_endpoints,54686
acm_1_1,wire_length_um,483517
acm_1_2,bench_lanes,8
acm_1_2,bench_sample_cycles,257
acm_1_2,cell_area_um2,9264.73
acm_1_2,core_area_um2,39271.5
acm_1_2,die_area_um2,40144.7
acm_1_2,excepted_endpoints,1744
acm_1_2,exceptions,8
acm_1_2,hold_slack_ns,0.00613
acm_1_2,max_delays_ns,1
acm_1_2,period_ns,1
acm_1_2,power_mw,31.4023
acm_1_2,sample_cycles_over_ideal,0
acm_1_2,setup_slack_ns,0.041563
acm_1_2,synth_cells,47933
acm_1_2,timed_endpoints,54686
acm_1_2,wire_length_um,484241
acm_1_3,bench_lanes,8
acm_1_3,bench_sample_cycles,257
acm_1_3,cell_area_um2,9264.73
acm_1_3,core_area_um2,39271.5
acm_1_3,die_area_um2,40144.7
acm_1_3,excepted_endpoints,1744
acm_1_3,exceptions,8
acm_1_3,hold_slack_ns,0.00613
acm_1_3,max_delays_ns,1
acm_1_3,period_ns,1
acm_1_3,power_mw,31.4024
acm_1_3,sample_cycles_over_ideal,0
acm_1_3,setup_slack_ns,0.041563
acm_1_3,synth_cells,48153
acm_1_3,timed_endpoints,54686
acm_1_3,wire_length_um,484396
acm_2_0,bench_lanes,8
acm_2_0,bench_sample_cycles,257
acm_2_0,cell_area_um2,9298.54
acm_2_0,core_area_um2,39271.5
acm_2_0,die_area_um2,40144.7
acm_2_0,excepted_endpoints,1744
acm_2_0,exceptions,8
acm_2_0,hold_slack_ns,0.006097
acm_2_0,max_delays_ns,0.909
acm_2_0,period_ns,0.909
acm_2_0,power_mw,31.6267
acm_2_0,sample_cycles_over_ideal,0
acm_2_0,setup_slack_ns,0.032726
acm_2_0,synth_cells,48381
acm_2_0,timed_endpoints,54686
acm_2_0,wire_length_um,478437
acm_2_0_1,bench_lanes,8
acm_2_0_1,bench_sample_cycles,257
acm_2_0_1,cell_area_um2,9298.54
acm_2_0_1,core_area_um2,39271.5
acm_2_0_1,die_area_um2,40144.7
acm_2_0_1,excepted_endpoints,1744
acm_2_0_1,exceptions,8
acm_2_0_1,hold_slack_ns,0.006097
acm_2_0_1,max_delays_ns,0.909
acm_2_0_1,period_ns,0.909
acm_2_0_1,power_mw,31.6267
acm_2_0_1,sample_cycles_over_ideal,0
acm_2_0_1,setup_slack_ns,0.032726
acm_2_0_1,synth_cells,48381
acm_2_0_1,timed_endpoints,54686
acm_2_0_1,wire_length_um,478437
