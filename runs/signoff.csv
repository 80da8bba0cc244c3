name,figure,value
ahlen_gw,bench_egress_beats_per_cycle,1
ahlen_gw,bench_latency_cycles,14
ahlen_gw,bench_mpps,500
ahlen_gw,cell_area_um2,7884.91
ahlen_gw,core_area_um2,53781.8
ahlen_gw,die_area_um2,54924.8
ahlen_gw,excepted_endpoints,650
ahlen_gw,exceptions,8
ahlen_gw,hold_slack_ns,0.010482
ahlen_gw,max_delays_ns,11
ahlen_gw,period_ns,1
ahlen_gw,power_mw,161.752
ahlen_gw,setup_slack_ns,0.074239
ahlen_gw,synth_cells,34989
ahlen_gw,timed_endpoints,58273
ahlen_gw,wire_length_um,779987
ahlen_gw_1200,bench_egress_beats_per_cycle,1
ahlen_gw_1200,bench_latency_cycles,14
ahlen_gw_1200,bench_mpps,600.24
ahlen_gw_1200,cell_area_um2,7874.03
ahlen_gw_1200,core_area_um2,53781.8
ahlen_gw_1200,die_area_um2,54924.8
ahlen_gw_1200,excepted_endpoints,650
ahlen_gw_1200,exceptions,8
ahlen_gw_1200,hold_slack_ns,0.010797
ahlen_gw_1200,max_delays_ns,10.833
ahlen_gw_1200,period_ns,0.833
ahlen_gw_1200,power_mw,193.513
ahlen_gw_1200,setup_slack_ns,0.012426
ahlen_gw_1200,synth_cells,35129
ahlen_gw_1200,timed_endpoints,58273
ahlen_gw_1200,wire_length_um,775882
ahlen_gw_eco,bench_egress_beats_per_cycle,1
ahlen_gw_eco,bench_latency_cycles,14
ahlen_gw_eco,bench_mpps,500
ahlen_gw_eco,cell_area_um2,7884.91
ahlen_gw_eco,core_area_um2,53781.8
ahlen_gw_eco,die_area_um2,54924.8
ahlen_gw_eco,eco_changed_share,0.000243746
ahlen_gw_eco,excepted_endpoints,650
ahlen_gw_eco,exceptions,8
ahlen_gw_eco,hold_slack_ns,0.010482
ahlen_gw_eco,max_delays_ns,11
ahlen_gw_eco,period_ns,1
ahlen_gw_eco,power_mw,162.063
ahlen_gw_eco,setup_slack_ns,0.049705
ahlen_gw_eco,synth_cells,34989
ahlen_gw_eco,timed_endpoints,58273
ahlen_gw_eco,wire_length_um,828434
ahlen_gw_hop,bench_egress_beats_per_cycle,1
ahlen_gw_hop,bench_latency_cycles,14
ahlen_gw_hop,bench_mpps,500
ahlen_gw_hop,cell_area_um2,7894.11
ahlen_gw_hop,core_area_um2,53781.8
ahlen_gw_hop,die_area_um2,54924.8
ahlen_gw_hop,excepted_endpoints,666
ahlen_gw_hop,exceptions,8
ahlen_gw_hop,hold_slack_ns,0.010481
ahlen_gw_hop,max_delays_ns,11
ahlen_gw_hop,period_ns,1
ahlen_gw_hop,power_mw,161.77
ahlen_gw_hop,setup_slack_ns,0.074246
ahlen_gw_hop,synth_cells,35192
ahlen_gw_hop,timed_endpoints,58291
ahlen_gw_hop,wire_length_um,782130
