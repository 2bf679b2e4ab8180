name,figure,value
tillite_mvr,bench_block_cycles,110
tillite_mvr,bench_latency_cycles,68
tillite_mvr,cell_area_um2,918636
tillite_mvr,core_area_um2,3.13015e+06
tillite_mvr,die_area_um2,3.21502e+06
tillite_mvr,excepted_endpoints,1052
tillite_mvr,exceptions,10
tillite_mvr,hold_slack_ns,0.000744
tillite_mvr,max_delays_ns,8.5
tillite_mvr,period_ns,8.51
tillite_mvr,power_mw,103.414
tillite_mvr,setup_slack_ns,-0.079145
tillite_mvr,synth_cells,57655
tillite_mvr,timed_endpoints,29566
tillite_mvr,wire_length_um,3.77557e+06
