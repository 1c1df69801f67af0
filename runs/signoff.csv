name,figure,value
allerion_rdc,bench_adaptation_latency_cycles,15
allerion_rdc,bench_bits_per_cycle,2
allerion_rdc,bench_cycles,119782
allerion_rdc,bench_decision_latency_cycles,25
allerion_rdc,cell_area_um2,13999.1
allerion_rdc,core_area_um2,43901.2
allerion_rdc,die_area_um2,44835.9
allerion_rdc,excepted_endpoints,16
allerion_rdc,exceptions,8
allerion_rdc,hold_slack_ns,0.002264
allerion_rdc,max_delays_ns,2.667
allerion_rdc,period_ns,0.889
allerion_rdc,power_mw,150.96
allerion_rdc,setup_slack_ns,0.00284
allerion_rdc,synth_cells,96034
allerion_rdc,timed_endpoints,43064
allerion_rdc,wire_length_um,740760
allerion_rdc_eco1,bench_adaptation_latency_cycles,15
allerion_rdc_eco1,bench_bits_per_cycle,2
allerion_rdc_eco1,bench_cycles,68192
allerion_rdc_eco1,bench_decision_latency_cycles,25
allerion_rdc_eco1,cell_area_um2,12391.7
allerion_rdc_eco1,core_area_um2,43901.2
allerion_rdc_eco1,die_area_um2,44835.9
allerion_rdc_eco1,excepted_endpoints,16
allerion_rdc_eco1,exceptions,8
allerion_rdc_eco1,hold_slack_ns,0.006624
allerion_rdc_eco1,max_delays_ns,2.667
allerion_rdc_eco1,period_ns,0.889
allerion_rdc_eco1,power_mw,151.911
allerion_rdc_eco1,setup_slack_ns,0.005115
allerion_rdc_eco1,synth_cells,80889
allerion_rdc_eco1,timed_endpoints,40268
allerion_rdc_eco1,wire_length_um,657690
