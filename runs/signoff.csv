name,figure,value
cdr_lane,bench_loop_latency_cycles,7
cdr_lane,cell_area_um2,4334.82
cdr_lane,core_area_um2,7446.73
cdr_lane,die_area_um2,7645.9
cdr_lane,excepted_endpoints,1376
cdr_lane,exceptions,13
cdr_lane,hold_slack_ns,0.008497
cdr_lane,max_delays_ns,1.8
cdr_lane,period_ns,0.903
cdr_lane,power_mw,17.7997
cdr_lane,setup_slack_ns,0.012353
cdr_lane,synth_cells,26824
cdr_lane,timed_endpoints,16496
cdr_lane,wire_length_um,154034
