name,figure,value
ahlen_gw,bench_egress_beats_per_cycle,1
ahlen_gw,bench_latency_cycles,14
ahlen_gw,bench_mpps,500
ahlen_gw,cell_area_um2,7483.51
ahlen_gw,core_area_um2,53781.8
ahlen_gw,die_area_um2,54924.8
ahlen_gw,excepted_endpoints,648
ahlen_gw,exceptions,8
ahlen_gw,hold_slack_ns,0.010656
ahlen_gw,max_delays_ns,11
ahlen_gw,period_ns,1
ahlen_gw,power_mw,158.608
ahlen_gw,setup_slack_ns,0.112384
ahlen_gw,synth_cells,34214
ahlen_gw,timed_endpoints,56131
ahlen_gw,wire_length_um,763466
ahlen_gw_1200,bench_egress_beats_per_cycle,1
ahlen_gw_1200,bench_latency_cycles,14
ahlen_gw_1200,bench_mpps,600.24
ahlen_gw_1200,cell_area_um2,7464.36
ahlen_gw_1200,core_area_um2,53781.8
ahlen_gw_1200,die_area_um2,54924.8
ahlen_gw_1200,excepted_endpoints,648
ahlen_gw_1200,exceptions,8
ahlen_gw_1200,hold_slack_ns,0.010906
ahlen_gw_1200,max_delays_ns,10.833
ahlen_gw_1200,period_ns,0.833
ahlen_gw_1200,power_mw,189.664
ahlen_gw_1200,setup_slack_ns,0.041824
ahlen_gw_1200,synth_cells,33741
ahlen_gw_1200,timed_endpoints,56131
ahlen_gw_1200,wire_length_um,759784
ahlen_gw_eco,bench_egress_beats_per_cycle,1
ahlen_gw_eco,bench_latency_cycles,14
ahlen_gw_eco,bench_mpps,500
ahlen_gw_eco,cell_area_um2,7483.52
ahlen_gw_eco,core_area_um2,53781.8
ahlen_gw_eco,die_area_um2,54924.8
ahlen_gw_eco,eco_changed_share,2.21587e-05
ahlen_gw_eco,excepted_endpoints,648
ahlen_gw_eco,exceptions,8
ahlen_gw_eco,hold_slack_ns,0.007612
ahlen_gw_eco,max_delays_ns,11
ahlen_gw_eco,period_ns,1
ahlen_gw_eco,power_mw,158.841
ahlen_gw_eco,setup_slack_ns,0.06883
ahlen_gw_eco,synth_cells,34214
ahlen_gw_eco,timed_endpoints,56131
ahlen_gw_eco,wire_length_um,798095
ahlen_gw_hop,bench_egress_beats_per_cycle,1
ahlen_gw_hop,bench_latency_cycles,14
ahlen_gw_hop,bench_mpps,500
ahlen_gw_hop,cell_area_um2,7492.11
ahlen_gw_hop,core_area_um2,53781.8
ahlen_gw_hop,die_area_um2,54924.8
ahlen_gw_hop,excepted_endpoints,664
ahlen_gw_hop,exceptions,8
ahlen_gw_hop,hold_slack_ns,0.010653
ahlen_gw_hop,max_delays_ns,11
ahlen_gw_hop,period_ns,1
ahlen_gw_hop,power_mw,158.629
ahlen_gw_hop,setup_slack_ns,0.073861
ahlen_gw_hop,synth_cells,33699
ahlen_gw_hop,timed_endpoints,56149
ahlen_gw_hop,wire_length_um,765528
