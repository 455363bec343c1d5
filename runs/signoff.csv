name,figure,value
gsr_slice,bench_latency_cycles,6
gsr_slice,bench_spilled_beats_per_kcycle,985.5
gsr_slice,bench_spilled_share_pct,26.3
gsr_slice,bench_unspilled_beats_per_kcycle,1000
gsr_slice,cell_area_um2,1602.82
gsr_slice,core_area_um2,23169.4
gsr_slice,die_area_um2,23169.4
gsr_slice,excepted_endpoints,0
gsr_slice,exceptions,4
gsr_slice,hold_slack_ns,0.011496
gsr_slice,period_ns,1
gsr_slice,power_mw,61.2906
gsr_slice,setup_slack_ns,0.049646
gsr_slice,synth_cells,7290
gsr_slice,timed_endpoints,9548
gsr_slice,wire_length_um,317608
gsr_top,bench_latency_cycles,6
gsr_top,bench_spilled_beats_per_kcycle,985.5
gsr_top,bench_spilled_share_pct,26.3
gsr_top,bench_unspilled_beats_per_kcycle,1000
gsr_top,cell_area_um2,11447.7
gsr_top,core_area_um2,36211.6
gsr_top,die_area_um2,136812
gsr_top,excepted_endpoints,76
gsr_top,exceptions,10
gsr_top,hold_slack_ns,0.002512
gsr_top,max_delays_ns,4
gsr_top,period_ns,1
gsr_top,power_mw,310.692
gsr_top,setup_slack_ns,0.023062
gsr_top,synth_cells,45513
gsr_top,timed_endpoints,67991
gsr_top,wire_length_um,1.24907e+06
gsr_top-eco,bench_latency_cycles,6
gsr_top-eco,bench_spilled_beats_per_kcycle,987
gsr_top-eco,bench_spilled_share_pct,25.5
gsr_top-eco,bench_unspilled_beats_per_kcycle,1000
gsr_top-eco,cell_area_um2,11509.3
gsr_top-eco,core_area_um2,36211.6
gsr_top-eco,die_area_um2,136812
gsr_top-eco,excepted_endpoints,76
gsr_top-eco,exceptions,10
gsr_top-eco,hold_slack_ns,0.001908
gsr_top-eco,max_delays_ns,4
gsr_top-eco,period_ns,1
gsr_top-eco,power_mw,311.118
gsr_top-eco,setup_slack_ns,0.004034
gsr_top-eco,synth_cells,44402
gsr_top-eco,timed_endpoints,67691
gsr_top-eco,wire_length_um,1.37269e+06
