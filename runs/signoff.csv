name,figure,value
tillite_mvr,bench_block_cycles,110
tillite_mvr,bench_latency_cycles,68
tillite_mvr,cell_area_um2,906888
tillite_mvr,core_area_um2,3.13015e+06
tillite_mvr,die_area_um2,3.21502e+06
tillite_mvr,excepted_endpoints,1126
tillite_mvr,exceptions,10
tillite_mvr,hold_slack_ns,0.084752
tillite_mvr,max_delays_ns,8.5
tillite_mvr,period_ns,8.51
tillite_mvr,power_mw,75.8212
tillite_mvr,setup_slack_ns,0.405464
tillite_mvr,synth_cells,43372
tillite_mvr,timed_endpoints,32097
tillite_mvr,wire_length_um,3.69495e+06
tillite_mvr_eco,bench_block_cycles,110
tillite_mvr_eco,bench_latency_cycles,68
tillite_mvr_eco,bench_sustained_end_ns,1.28154e+06
tillite_mvr_eco,bench_sustained_start_ns,1.05367e+06
tillite_mvr_eco,cell_area_um2,977552
tillite_mvr_eco,core_area_um2,3.13015e+06
tillite_mvr_eco,die_area_um2,3.21502e+06
tillite_mvr_eco,excepted_endpoints,1162
tillite_mvr_eco,exceptions,10
tillite_mvr_eco,hold_slack_ns,0.073908
tillite_mvr_eco,max_delays_ns,8.5
tillite_mvr_eco,period_ns,8.51
tillite_mvr_eco,power_mw,76.7477
tillite_mvr_eco,setup_slack_ns,0.420592
tillite_mvr_eco,synth_cells,50757
tillite_mvr_eco,timed_endpoints,32491
tillite_mvr_eco,wire_length_um,4.07201e+06
