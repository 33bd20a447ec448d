name,figure,value
alaotra_btb,bench_bist_cycles,5389
alaotra_btb,bench_indirect_per_cycle,1
alaotra_btb,bench_lookups_per_cycle,1.75
alaotra_btb,bench_prediction_latency_cycles,4
alaotra_btb,bench_trainings_per_cycle,0.25
alaotra_btb,cell_area_um2,7814.03
alaotra_btb,core_area_um2,44125.2
alaotra_btb,die_area_um2,45037.3
alaotra_btb,excepted_endpoints,146
alaotra_btb,exceptions,17
alaotra_btb,hold_slack_ns,0.003337
alaotra_btb,max_delays_ns,0.937
alaotra_btb,period_ns,0.937
alaotra_btb,power_mw,113.486
alaotra_btb,setup_slack_ns,0.013183
alaotra_btb,synth_cells,51998
alaotra_btb,timed_endpoints,32896
alaotra_btb,wire_length_um,783841
alaotra_btb_efficiency,bench_bist_cycles,5389
alaotra_btb_efficiency,bench_indirect_per_cycle,1
alaotra_btb_efficiency,bench_lookups_per_cycle,1.75
alaotra_btb_efficiency,bench_prediction_latency_cycles,4
alaotra_btb_efficiency,bench_trainings_per_cycle,0.25
alaotra_btb_efficiency,cell_area_um2,7814.03
alaotra_btb_efficiency,core_area_um2,44125.2
alaotra_btb_efficiency,die_area_um2,45037.3
alaotra_btb_efficiency,excepted_endpoints,146
alaotra_btb_efficiency,exceptions,17
alaotra_btb_efficiency,hold_slack_ns,0.003337
alaotra_btb_efficiency,max_delays_ns,1.072
alaotra_btb_efficiency,period_ns,1.072
alaotra_btb_efficiency,power_mw,105.589
alaotra_btb_efficiency,setup_slack_ns,0.148183
alaotra_btb_efficiency,synth_cells,51998
alaotra_btb_efficiency,timed_endpoints,32896
alaotra_btb_efficiency,wire_length_um,783841
