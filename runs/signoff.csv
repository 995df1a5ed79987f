name,figure,value
ajman_agg,bench_ingress_accept_pct,100
ajman_agg,bench_status_to_burst_cycles,10
ajman_agg,cell_area_um2,486174
ajman_agg,core_area_um2,6.87021e+06
ajman_agg,die_area_um2,6.9816e+06
ajman_agg,excepted_endpoints,584
ajman_agg,exceptions,32
ajman_agg,hold_slack_ns,-0.943027
ajman_agg,max_delays_ns,75.66
ajman_agg,period_ns,12.8
ajman_agg,power_mw,148.042
ajman_agg,setup_slack_ns,1.31121
ajman_agg,synth_cells,35939
ajman_agg,timed_endpoints,29677
ajman_agg,wire_length_um,4.28672e+06
