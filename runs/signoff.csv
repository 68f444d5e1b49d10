name,figure,value
ccr,bench_gather_latency_cycles,6
ccr,bench_gather_link_pct,98.37
ccr,bench_gather_pull_wait_cycles,2
ccr,bench_reduce_bank_pct,100
ccr,bench_reduce_latency_cycles,12
ccr,cell_area_um2,28538.3
ccr,core_area_um2,38351.5
ccr,die_area_um2,40028
ccr,excepted_endpoints,0
ccr,exceptions,1
ccr,hold_slack_ns,0.003291
ccr,period_ns,1
ccr,power_mw,97.5272
ccr,setup_slack_ns,-0.024128
ccr,synth_cells,192875
ccr,timed_endpoints,142460
ccr,wire_length_um,1.54108e+06
