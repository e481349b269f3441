name,figure,value
crete_sll,bench_cycles,45246
crete_sll,bench_cycles_per_event,24.64
crete_sll,bench_strong_cycles_per_event,40.08
crete_sll,bench_workload_end_ns,359087
crete_sll,bench_workload_start_ns,4500.8
crete_sll,cell_area_um2,662370
crete_sll,core_area_um2,2.78135e+06
crete_sll,die_area_um2,2.85565e+06
crete_sll,excepted_endpoints,0
crete_sll,exceptions,1
crete_sll,hold_slack_ns,0.049631
crete_sll,period_ns,8.5
crete_sll,power_mw,24.6965
crete_sll,setup_slack_ns,0.70586
crete_sll,synth_cells,32510
crete_sll,timed_endpoints,30122
crete_sll,wire_length_um,2.39822e+06
