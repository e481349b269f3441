# Crete-SLL routed ECO

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

read_db $flow_dir/7_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
set final_dir $flow_dir/final
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_from_rules $rules

# Time on the sign-off parasitics of this layout where they exist, else on our own
# extraction. The SPEF belongs to the routed database only if sign-off read it after
# the last ECO passed that database on unchanged.
proc signoff_spefs {} {
    global flow_dir final_dir
    set marker $final_dir/eco_state
    if {![info exists ::env(SIGNOFF_SPEF_DIR)] || ![file exists $marker]} {
        return {}
    }
    set handle [open $marker]
    set state [string trim [read $handle]]
    close $handle
    if {$state ne "unchanged" || [file mtime $marker] < [file mtime $flow_dir/7_fill.odb]} {
        return {}
    }
    set spefs {}
    foreach corner {slow fast} {
        set spef [lindex [glob -nocomplain $::env(SIGNOFF_SPEF_DIR)/${corner}_*.spef] 0]
        if {$spef eq "" || [file mtime $spef] < [file mtime $marker]} {
            return {}
        }
        dict set spefs $corner $spef
    }
    return $spefs
}
proc read_parasitics {} {
    global flow_dir rules

    # The extraction with the fill, at each corner, where the flow made it
    if {[info exists ::env(ECO_FILL_SPEF_PREFIX)]} {
        set prefix $::env(ECO_FILL_SPEF_PREFIX)
        foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
            if {![file exists ${prefix}_$name.spef]} {
                error "no extraction with the fill: ${prefix}_$name.spef"
            }
            read_spef -corner $corner ${prefix}_$name.spef
        }
        return "extraction with the fill (${prefix}_*.spef)"
    }

    set spefs [signoff_spefs]
    if {[dict size $spefs]} {
        dict for {corner spef} $spefs {
            read_spef -corner $corner $spef
        }
        return "sign-off parasitics ([join [dict values $spefs] {, }])"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $flow_dir/8_eco_before.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/8_eco_before.spef
    }
    return "own extraction"
}
set source [read_parasitics]
puts "ECO timing on $source"

# Count what needs work: setup, hold with margin, and the electrical limits. A
# larger margin may be given to try the round on a layout that meets timing.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]

# Keep a setup margin on the extraction with the fill, since the fill is drawn again
# around the cells that this round moves
set setup_margin [expr {[info exists ::env(ECO_FILL_SPEF_PREFIX)] ? 0.05 : 0.0}]
proc misses {setup_margin hold_margin} {
    set setup [expr {min(0.0, [worst_slack -max] - $setup_margin)}]
    set hold [expr {min(0.0, [worst_slack -min] - $hold_margin)}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    list $setup $hold [expr {$slew + $cap + $fanout}]
}
lassign [misses $setup_margin $hold_margin] setup_miss hold_miss limit_misses
puts [format "ECO before: setup %.3f ns, hold %.3f ns under margin, %d limit violations" \
    $setup_miss $hold_miss $limit_misses]

if {$setup_miss < 0.0 || $hold_miss < 0.0 || $limit_misses > 0} {
    # Record every cell with its master, so that only new and resized cells move
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental

    # Repair only what misses, so that cells on paths that meet stay as they are
    if {$limit_misses > 0} {
        repair_design
    }
    if {$setup_miss < 0.0} {
        repair_setup_misses $setup_margin
    }
    if {$hold_miss < 0.0} {
        repair_hold_misses $hold_margin
    }

    # Pad the hold ends that repair left with a delay cell each
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
            -buffer_name eco_hold -net_name eco_hold_net
    }

    # Lock the cells that kept their master, and legalize the rest around them
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    puts "ECO: [llength $changed] new or resized cells"

    # Take the wires off every net of a changed cell, and route those nets again
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $flow_dir/8_eco_drc.rpt -verbose 1
    set antenna_faults [check_antennas]
    if {$antenna_faults > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $flow_dir/8_eco_drc.rpt -verbose 1
    }
    puts "ECO: router violations [count_violations $flow_dir/8_eco_drc.rpt], antenna faults [check_antennas]"
    puts "ECO: wiring faults [mend_wiring]"

    # Fill again and join the supplies
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    set eco_done 1
} else {
    puts "ECO: no timing or limit repair needed"
    set eco_done 0
}

# Route again the nets that the routing check of the detailed route marked, so that
# the router lays them out afresh on the same guides
set reroute_file $::env(ECO_REROUTE)
set reroute {}
set handle [open $reroute_file]
foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name of $reroute_file is not in the design"
    }
    lappend reroute $net
}
close $handle
puts "ECO: [llength $reroute] nets named by the routing check"
if {[llength $reroute]} {
    global_route -start_incremental
    foreach net $reroute {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $flow_dir/8_eco_reroute_drc.rpt -verbose 1
    puts "ECO: [llength $reroute] listed nets routed again, router violations [count_violations $flow_dir/8_eco_reroute_drc.rpt]"
    puts "ECO: wiring faults [mend_wiring]"
    set eco_done 1
}

# Save the final views before extraction, which drops the router's patches, and
# note whether they still equal the routed database
set handle [open $final_dir/eco_state w]
puts $handle [expr {$eco_done ? "changed" : "unchanged"}]
close $handle
write_db $final_dir/crete_sll.odb
write_def $final_dir/crete_sll.def
write_verilog $final_dir/crete_sll.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Report the final timing on a fresh extraction
extract_parasitics -ext_model_file $rules
write_spef $final_dir/crete_sll.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/crete_sll.spef
}
puts "Final"
write_stage_report $flow_dir/8_eco.rpt "Crete-SLL final layout, extracted parasitics"
