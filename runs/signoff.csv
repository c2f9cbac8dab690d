name,figure,value
ragwort_dis,bench_partial_replays,189
ragwort_dis,bench_pdu_interval_cycles,1055
ragwort_dis,bench_replay_latency_cycles,5
ragwort_dis,cell_area_um2,877482
ragwort_dis,core_area_um2,2.44102e+06
ragwort_dis,die_area_um2,2.58202e+06
ragwort_dis,die_aspect,1.5
ragwort_dis,excepted_endpoints,7578
ragwort_dis,exceptions,14
ragwort_dis,hold_slack_ns,0.030625
ragwort_dis,max_delays_ns,47.5
ragwort_dis,period_ns,7.5
ragwort_dis,power_mw,54.3231
ragwort_dis,setup_slack_ns,0.105001
ragwort_dis,synth_cells,38085
ragwort_dis,timed_endpoints,33527
ragwort_dis,wire_length_um,4.51179e+06
