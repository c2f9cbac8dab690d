name,figure,value
ragwort_dis,bench_partial_replays,230
ragwort_dis,bench_pdu_interval_cycles,1055
ragwort_dis,bench_replay_latency_cycles,5
ragwort_dis,cell_area_um2,909555
ragwort_dis,core_area_um2,2.44102e+06
ragwort_dis,die_area_um2,2.58202e+06
ragwort_dis,die_aspect,1.5
ragwort_dis,excepted_endpoints,7598
ragwort_dis,exceptions,14
ragwort_dis,hold_slack_ns,0.035507
ragwort_dis,max_delays_ns,47.5
ragwort_dis,period_ns,7.5
ragwort_dis,power_mw,56.3133
ragwort_dis,setup_slack_ns,0.098044
ragwort_dis,synth_cells,39679
ragwort_dis,timed_endpoints,34745
ragwort_dis,wire_length_um,4.68939e+06
