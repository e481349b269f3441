# Crete-SLL placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/unloaded_buffers.tcl

read_db $flow_dir/2_pdn.odb
read_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Time scan_en as an input in the flow, so that repair builds its buffer tree and
# hold repair later covers the shift paths. Sign-off holds it low in func.
unset_case_analysis [get_ports scan_en]

# Keep timing-driven placement off the tie nets. It buffered the tie of the flops'
# RESET_B pins, a constant, with a tree of about 1,000 cells, where repair_design
# gives every eight pins a tie cell of their own. The SRAM ties are grouped below.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Place the cells once, then stitch the scan chains by location
set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_option -density $place_density -random_seed $place_seed
foreach net $tie_nets {
    $net setDoNotTouch 0
}
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/sram_ties.tcl

# Repair slew, capacitance and fanout, the scan enable tree included, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
remove_unloaded_buffers
detailed_placement
check_placement

# Join the new cells to the supplies
global_connect

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
