name,figure,value
kanjira_lap,bench_agu_mismatch_pct_ooo,8
kanjira_lap,bench_cycles,3000
kanjira_lap,bench_drops_other,0
kanjira_lap,bench_drops_other_ooo,0
kanjira_lap,bench_fills_per_kcycle,1000
kanjira_lap,bench_fills_per_kcycle_ooo,999
kanjira_lap,bench_prediction_exact_pct,98
kanjira_lap,bench_prediction_exact_pct_ooo,93
kanjira_lap,bench_probe_hit_pct,7
kanjira_lap,bench_probe_hit_pct_ooo,8
kanjira_lap,bench_probes_per_kcycle,3000
kanjira_lap,bench_probes_per_kcycle_ooo,3000
kanjira_lap,bench_trains_per_kcycle,2000
kanjira_lap,bench_trains_per_kcycle_ooo,2000
kanjira_lap,cell_area_um2,18672.8
kanjira_lap,core_area_um2,46248.6
kanjira_lap,die_area_um2,47415
kanjira_lap,excepted_endpoints,244
kanjira_lap,exceptions,18
kanjira_lap,hold_slack_ns,0.0045
kanjira_lap,max_delays_ns,11.176
kanjira_lap,period_ns,1.176
kanjira_lap,power_mw,125.908
kanjira_lap,setup_slack_ns,0.003966
kanjira_lap,synth_cells,125517
kanjira_lap,timed_endpoints,64916
kanjira_lap,wire_length_um,1.14761e+06
