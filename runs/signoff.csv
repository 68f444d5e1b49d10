name,figure,value
ccr,bench_gather_latency_cycles,6
ccr,bench_gather_link_pct,69.89
ccr,bench_reduce_bank_pct,100
ccr,bench_reduce_latency_cycles,12
ccr,cell_area_um2,22060.8
ccr,core_area_um2,38351.5
ccr,die_area_um2,40028
ccr,excepted_endpoints,0
ccr,exceptions,1
ccr,hold_slack_ns,-0.020847
ccr,period_ns,1
ccr,power_mw,91.5643
ccr,setup_slack_ns,-0.213854
ccr,synth_cells,143633
ccr,timed_endpoints,97455
ccr,wire_length_um,1.1859e+06
