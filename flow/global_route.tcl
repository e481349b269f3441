# Crete-SLL global route and antenna repair

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/unloaded_buffers.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Estimate wires from the kit's extraction rules. The layer values alone read the
# routed paths up to 1 ns too well.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_from_rules $rules

# Route on Metal2 to Metal5 with the adjusted capacities. Metal2 and Metal3 keep
# room for pin access, which shortens detailed routing.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/5_groute_congestion.rpt
estimate_parasitics -global_routing
puts "Global route"
report_worst_slack -max
report_worst_slack -min

# Repair what the routed wires broke, with the margins of the clock tree stage,
# then route the changed nets again
set slew_margin 60
set cap_margin 15
set setup_margin 0.2
set hold_margin 0.1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_unloaded_buffers
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/5_groute_congestion.rpt
puts "Gcell edges over the adjusted capacity: [count_violations $flow_dir/5_groute_congestion.rpt]"

# Repair antennas on the global routes with a margin below the ratios
set antenna_margin 30
set diodes [repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin]
puts "Antenna repair: $diodes diodes"
check_placement
global_connect
set antenna_faults [check_antennas -report_file $flow_dir/5_groute_antenna.rpt]
puts "Antenna faults left on the global routes: $antenna_faults"

# Report and save
estimate_parasitics -global_routing
puts "After repair"
write_stage_report $flow_dir/5_groute.rpt "Crete-SLL after global route, global route parasitics"

# Stop here unless timing is nearly met, since detailed routing will not recover it.
# Global route itself stops on overflow of the real tracks.
set setup_limit -0.1
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$setup_wns < $setup_limit || $hold_wns < 0.0} {
    error [format "global route leaves setup %.3f ns and hold %.3f ns: not routed in detail" $setup_wns $hold_wns]
}
write_db $flow_dir/5_groute.odb
write_def $flow_dir/5_groute.def
