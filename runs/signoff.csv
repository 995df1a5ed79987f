name,figure,value
ajman_agg,bench_ingress_accept_pct,100
ajman_agg,bench_status_to_burst_cycles,10
ajman_agg,cell_area_um2,497857
ajman_agg,core_area_um2,6.62852e+06
ajman_agg,die_area_um2,6.73795e+06
ajman_agg,excepted_endpoints,584
ajman_agg,exceptions,32
ajman_agg,hold_slack_ns,0.078618
ajman_agg,max_delays_ns,75.66
ajman_agg,period_ns,12.8
ajman_agg,power_mw,115.379
ajman_agg,setup_slack_ns,1.45076
ajman_agg,synth_cells,36145
ajman_agg,timed_endpoints,30145
ajman_agg,wire_length_um,4.5077e+06
ajman_agg_eco,bench_ingress_accept_pct,100
ajman_agg_eco,bench_status_to_burst_cycles,10
ajman_agg_eco,cell_area_um2,497933
ajman_agg_eco,core_area_um2,6.62852e+06
ajman_agg_eco,die_area_um2,6.73795e+06
ajman_agg_eco,excepted_endpoints,584
ajman_agg_eco,exceptions,32
ajman_agg_eco,hold_slack_ns,0.078618
ajman_agg_eco,max_delays_ns,75.66
ajman_agg_eco,period_ns,12.8
ajman_agg_eco,power_mw,115.429
ajman_agg_eco,setup_slack_ns,1.44973
ajman_agg_eco,synth_cells,36145
ajman_agg_eco,timed_endpoints,30145
ajman_agg_eco,wire_length_um,4.51839e+06
