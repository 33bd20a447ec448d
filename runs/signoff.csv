name,figure,value
alaotra_btb,bench_bist_cycles,5389
alaotra_btb,bench_indirect_per_cycle,1
alaotra_btb,bench_lookups_per_cycle,1.75
alaotra_btb,bench_prediction_latency_cycles,4
alaotra_btb,bench_trainings_per_cycle,0.25
alaotra_btb,cell_area_um2,7429.36
alaotra_btb,core_area_um2,44125.2
alaotra_btb,die_area_um2,45037.3
alaotra_btb,excepted_endpoints,146
alaotra_btb,exceptions,17
alaotra_btb,hold_slack_ns,0.002808
alaotra_btb,max_delays_ns,1.072
alaotra_btb,period_ns,1.072
alaotra_btb,power_mw,104.614
alaotra_btb,setup_slack_ns,0.015243
alaotra_btb,synth_cells,52229
alaotra_btb,timed_endpoints,31821
alaotra_btb,wire_length_um,783148
