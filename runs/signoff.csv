name,figure,value
cdr_lane,bench_loop_latency_cycles,7
cdr_lane,cell_area_um2,4346.24
cdr_lane,core_area_um2,7446.73
cdr_lane,die_area_um2,7645.9
cdr_lane,excepted_endpoints,1376
cdr_lane,exceptions,13
cdr_lane,hold_slack_ns,0.006343
cdr_lane,max_delays_ns,1.8
cdr_lane,period_ns,0.903
cdr_lane,power_mw,17.8494
cdr_lane,setup_slack_ns,0.028918
cdr_lane,synth_cells,26747
cdr_lane,timed_endpoints,16496
cdr_lane,wire_length_um,150681
edasich_cdr,bench_throughput_gbps,425.079
edasich_cdr,cell_area_um2,4036.06
edasich_cdr,core_area_um2,95090.5
edasich_cdr,die_area_um2,96645.1
edasich_cdr,excepted_endpoints,4234
edasich_cdr,exceptions,9
edasich_cdr,hold_slack_ns,0.010141
edasich_cdr,max_delays_ns,0.7
edasich_cdr,period_ns,0.888
edasich_cdr,power_mw,280.301
edasich_cdr,setup_slack_ns,0.010606
edasich_cdr,synth_cells,16834
edasich_cdr,timed_endpoints,28990
edasich_cdr,wire_length_um,243085
