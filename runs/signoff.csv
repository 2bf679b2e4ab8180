name,figure,value
tillite_mvr,bench_block_cycles,110
tillite_mvr,bench_latency_cycles,68
tillite_mvr,cell_area_um2,922889
tillite_mvr,core_area_um2,3.13015e+06
tillite_mvr,die_area_um2,3.21502e+06
tillite_mvr,excepted_endpoints,1118
tillite_mvr,exceptions,10
tillite_mvr,hold_slack_ns,0.019195
tillite_mvr,max_delays_ns,8.5
tillite_mvr,period_ns,8.51
tillite_mvr,power_mw,103.236
tillite_mvr,setup_slack_ns,0.275363
tillite_mvr,synth_cells,56816
tillite_mvr,timed_endpoints,29759
tillite_mvr,wire_length_um,3.94438e+06
