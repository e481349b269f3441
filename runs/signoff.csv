name,figure,value
crete_sll,bench_cycles,43954
crete_sll,bench_cycles_per_event,23.88
crete_sll,bench_workload_end_ns,348105
crete_sll,bench_workload_start_ns,4500.8
crete_sll,cell_area_um2,727335
crete_sll,core_area_um2,2.85905e+06
crete_sll,die_area_um2,2.93437e+06
crete_sll,excepted_endpoints,0
crete_sll,exceptions,1
crete_sll,hold_slack_ns,0.066846
crete_sll,period_ns,8.5
crete_sll,power_mw,40.7969
crete_sll,setup_slack_ns,0.778089
crete_sll,synth_cells,38211
crete_sll,timed_endpoints,30699
crete_sll,wire_length_um,2.75126e+06
