name,figure,value
ahlen_gw,bench_egress_beats_per_cycle,1
ahlen_gw,bench_latency_cycles,14
ahlen_gw,bench_mpps,500
ahlen_gw,cell_area_um2,7849.73
ahlen_gw,core_area_um2,53781.8
ahlen_gw,die_area_um2,54924.8
ahlen_gw,excepted_endpoints,648
ahlen_gw,exceptions,8
ahlen_gw,hold_slack_ns,0.006147
ahlen_gw,max_delays_ns,11
ahlen_gw,period_ns,1
ahlen_gw,power_mw,159.089
ahlen_gw,setup_slack_ns,0.10912
ahlen_gw,synth_cells,34214
ahlen_gw,timed_endpoints,56131
ahlen_gw,wire_length_um,756580
