# Crete-SLL detailed route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

read_db $flow_dir/5_groute.odb
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Route on the tracks of Metal1 to Metal5, pin access on Metal1 included
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $flow_dir/6_route_drc.rpt -verbose 1
puts "Router violations: [count_violations $flow_dir/6_route_drc.rpt]"

# Cure the antennas that the routed wires left, then route the repaired nets
set antenna_faults [check_antennas -report_file $flow_dir/6_route_antenna.rpt]
puts "Antenna faults after detailed route: $antenna_faults"
if {$antenna_faults > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $flow_dir/6_route_drc.rpt -verbose 1
    puts "Router violations: [count_violations $flow_dir/6_route_drc.rpt]"
    set antenna_faults [check_antennas -report_file $flow_dir/6_route_antenna.rpt]
    puts "Antenna faults after repair: $antenna_faults"
}

# Open the rings of wire that the router left, and check the wiring
puts "Wiring faults: [mend_wiring]"
write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def
