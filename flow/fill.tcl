# Crete-SLL fill and routed timing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/report.tcl

read_db $flow_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# Fill the rows with plain fill cells. Decap cells are left out because, placed
# after routing, they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $flow_dir/7_fill.odb
write_def $flow_dir/7_fill.def

# Time the routed layout on extracted wires, in the func mode as signed off
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/7_fill.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/7_fill.spef
}
puts "Routed and filled"
write_stage_report $flow_dir/7_fill.rpt "Crete-SLL after detailed route and fill, extracted parasitics"
