name,figure,value
ahlen_gw,bench_egress_beats_per_cycle,1
ahlen_gw,bench_latency_cycles,14
ahlen_gw,bench_mpps,500
ahlen_gw,cell_area_um2,7451.77
ahlen_gw,core_area_um2,53781.8
ahlen_gw,die_area_um2,54924.8
ahlen_gw,excepted_endpoints,648
ahlen_gw,exceptions,8
ahlen_gw,hold_slack_ns,0.011166
ahlen_gw,max_delays_ns,11
ahlen_gw,period_ns,1
ahlen_gw,power_mw,158.619
ahlen_gw,setup_slack_ns,0.092171
ahlen_gw,synth_cells,34214
ahlen_gw,timed_endpoints,56131
ahlen_gw,wire_length_um,762676
ahlen_gw_eco,bench_egress_beats_per_cycle,1
ahlen_gw_eco,bench_latency_cycles,14
ahlen_gw_eco,bench_mpps,500
ahlen_gw_eco,cell_area_um2,7451.78
ahlen_gw_eco,core_area_um2,53781.8
ahlen_gw_eco,die_area_um2,54924.8
ahlen_gw_eco,eco_changed_share,2.21666e-05
ahlen_gw_eco,excepted_endpoints,648
ahlen_gw_eco,exceptions,8
ahlen_gw_eco,hold_slack_ns,0.011166
ahlen_gw_eco,max_delays_ns,11
ahlen_gw_eco,period_ns,1
ahlen_gw_eco,power_mw,158.856
ahlen_gw_eco,setup_slack_ns,0.054228
ahlen_gw_eco,synth_cells,34214
ahlen_gw_eco,timed_endpoints,56131
ahlen_gw_eco,wire_length_um,797288
