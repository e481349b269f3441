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
crete_sll_7p7,bench_cycles,45246
crete_sll_7p7,bench_cycles_per_event,24.64
crete_sll_7p7,bench_strong_cycles_per_event,40.08
crete_sll_7p7,bench_workload_end_ns,359087
crete_sll_7p7,bench_workload_start_ns,4500.8
crete_sll_7p7,cell_area_um2,681420
crete_sll_7p7,core_area_um2,2.78135e+06
crete_sll_7p7,die_area_um2,2.85565e+06
crete_sll_7p7,excepted_endpoints,0
crete_sll_7p7,exceptions,1
crete_sll_7p7,hold_slack_ns,0.085916
crete_sll_7p7,period_ns,7.7
crete_sll_7p7,power_mw,27.963
crete_sll_7p7,setup_slack_ns,0.139554
crete_sll_7p7,synth_cells,32770
crete_sll_7p7,timed_endpoints,30152
crete_sll_7p7,wire_length_um,2.37928e+06
crete_sll_compact,bench_cycles,45246
crete_sll_compact,bench_cycles_per_event,24.64
crete_sll_compact,bench_strong_cycles_per_event,40.08
crete_sll_compact,bench_workload_end_ns,359087
crete_sll_compact,bench_workload_start_ns,4500.8
crete_sll_compact,cell_area_um2,683515
crete_sll_compact,core_area_um2,2.12962e+06
crete_sll_compact,die_area_um2,2.1947e+06
crete_sll_compact,excepted_endpoints,0
crete_sll_compact,exceptions,1
crete_sll_compact,hold_slack_ns,0.088288
crete_sll_compact,period_ns,8.5
crete_sll_compact,power_mw,26.6546
crete_sll_compact,setup_slack_ns,0.819165
crete_sll_compact,synth_cells,32516
crete_sll_compact,timed_endpoints,30152
crete_sll_compact,wire_length_um,2.28705e+06
crete_sll_deep_buffer,bench_cycles,45246
crete_sll_deep_buffer,bench_cycles_per_event,24.64
crete_sll_deep_buffer,bench_link_cycles_per_event,32.29
crete_sll_deep_buffer,bench_strong_cycles_per_event,40.08
crete_sll_deep_buffer,bench_workload_end_ns,359087
crete_sll_deep_buffer,bench_workload_start_ns,4500.8
crete_sll_deep_buffer,cell_area_um2,675615
crete_sll_deep_buffer,core_area_um2,2.78135e+06
crete_sll_deep_buffer,die_area_um2,2.85565e+06
crete_sll_deep_buffer,excepted_endpoints,0
crete_sll_deep_buffer,exceptions,1
crete_sll_deep_buffer,hold_slack_ns,0.056802
crete_sll_deep_buffer,period_ns,8.5
crete_sll_deep_buffer,power_mw,25.7692
crete_sll_deep_buffer,setup_slack_ns,0.263784
crete_sll_deep_buffer,synth_cells,32853
crete_sll_deep_buffer,timed_endpoints,30206
crete_sll_deep_buffer,wire_length_um,2.42073e+06
crete_sll_four_lanes,bench_cycles,29341
crete_sll_four_lanes,bench_cycles_per_event,15.25
crete_sll_four_lanes,bench_strong_cycles_per_event,30.58
crete_sll_four_lanes,bench_workload_end_ns,223894
crete_sll_four_lanes,bench_workload_start_ns,4500.8
crete_sll_four_lanes,cell_area_um2,736251
crete_sll_four_lanes,core_area_um2,2.78135e+06
crete_sll_four_lanes,die_area_um2,2.85565e+06
crete_sll_four_lanes,excepted_endpoints,0
crete_sll_four_lanes,exceptions,1
crete_sll_four_lanes,hold_slack_ns,0.05418
crete_sll_four_lanes,period_ns,8.5
crete_sll_four_lanes,power_mw,30.4806
crete_sll_four_lanes,setup_slack_ns,0.646278
crete_sll_four_lanes,synth_cells,36208
crete_sll_four_lanes,timed_endpoints,32094
crete_sll_four_lanes,wire_length_um,2.67894e+06
crete_sll_spare_cells,bench_cycles,45246
crete_sll_spare_cells,bench_cycles_per_event,24.64
crete_sll_spare_cells,bench_strong_cycles_per_event,40.08
crete_sll_spare_cells,bench_workload_end_ns,359087
crete_sll_spare_cells,bench_workload_start_ns,4500.8
crete_sll_spare_cells,cell_area_um2,673538
crete_sll_spare_cells,core_area_um2,2.78135e+06
crete_sll_spare_cells,die_area_um2,2.85565e+06
crete_sll_spare_cells,excepted_endpoints,0
crete_sll_spare_cells,exceptions,1
crete_sll_spare_cells,hold_slack_ns,0.058069
crete_sll_spare_cells,period_ns,8.5
crete_sll_spare_cells,power_mw,25.1636
crete_sll_spare_cells,setup_slack_ns,0.706195
crete_sll_spare_cells,synth_cells,32563
crete_sll_spare_cells,timed_endpoints,30132
crete_sll_spare_cells,wire_length_um,2.41014e+06
crete_sll_strict_sequence,bench_cycles,45246
crete_sll_strict_sequence,bench_cycles_per_event,24.64
crete_sll_strict_sequence,bench_strong_cycles_per_event,40.08
crete_sll_strict_sequence,bench_workload_end_ns,359087
crete_sll_strict_sequence,bench_workload_start_ns,4500.8
crete_sll_strict_sequence,cell_area_um2,673538
crete_sll_strict_sequence,core_area_um2,2.78135e+06
crete_sll_strict_sequence,die_area_um2,2.85565e+06
crete_sll_strict_sequence,excepted_endpoints,0
crete_sll_strict_sequence,exceptions,1
crete_sll_strict_sequence,hold_slack_ns,0.058207
crete_sll_strict_sequence,period_ns,8.5
crete_sll_strict_sequence,power_mw,25.1672
crete_sll_strict_sequence,setup_slack_ns,0.706192
crete_sll_strict_sequence,synth_cells,32516
crete_sll_strict_sequence,timed_endpoints,30152
crete_sll_strict_sequence,wire_length_um,2.41463e+06
crete_sll_summary_eco,bench_cycles,45246
crete_sll_summary_eco,bench_cycles_per_event,24.64
crete_sll_summary_eco,bench_strong_cycles_per_event,40.08
crete_sll_summary_eco,bench_workload_end_ns,359087
crete_sll_summary_eco,bench_workload_start_ns,4500.8
crete_sll_summary_eco,cell_area_um2,662608
crete_sll_summary_eco,core_area_um2,2.78135e+06
crete_sll_summary_eco,die_area_um2,2.85565e+06
crete_sll_summary_eco,excepted_endpoints,0
crete_sll_summary_eco,exceptions,1
crete_sll_summary_eco,hold_slack_ns,0.049713
crete_sll_summary_eco,period_ns,8.5
crete_sll_summary_eco,power_mw,24.7152
crete_sll_summary_eco,setup_slack_ns,0.705266
crete_sll_summary_eco,synth_cells,32563
crete_sll_summary_eco,timed_endpoints,30132
crete_sll_summary_eco,wire_length_um,2.40151e+06
