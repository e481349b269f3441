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

# Record every cell with its master, so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Trace each register's clock path back to the root: the buffers, inverters and gates
# that it passes, nearest first
proc clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            lappend path $cell
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lappend path $cell
            set iterm [$cell findITerm CLK]
        } else {
            break
        }
    }
    return $path
}

# Clock arrival of every function register at the slow corner
proc register_arrivals {} {
    global block
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        dict set arrivals $inst [arrival $inst]
    }
    return $arrivals
}
proc arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_max
}

# Earliest arrival and spread of a set of arrivals
proc spread_of {arrivals} {
    set sorted [lsort -real [dict values $arrivals]]
    list [lindex $sorted 0] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Where an outline bounds the spread of the registers' clocks, size up the clock buffers
# and inverters that only late registers hang on. The tree builder balances the gated
# subtrees on placement estimates, and their routed wire can leave them up to 0.1 ns
# later than the free branches. A step is kept only if none of the cell's registers
# then comes earlier than the earliest register, and a round that leaves the spread
# wider is undone. A cell that also clocks an SRAM keeps its size.
set clock_changes 0
if {[info exists clock_spread_target]} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            foreach cell [clock_path $inst] {
                dict lappend registers $cell $inst
            }
        }
    }
    set arrivals [register_arrivals]
    lassign [spread_of $arrivals] earliest spread
    for {set round 1} {$round <= 8 && $spread > $clock_spread_target} {incr round} {
        puts [format "ECO clock round %d: register clock spread %.3f ns, target %.3f ns" $round $spread $clock_spread_target]

        # Candidates, latest first: cells whose earliest register leaves room
        set candidates {}
        dict for {cell cell_registers} $registers {
            if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$cell getMaster] getName] -> family size] || $size >= 16} continue
            set times [lsort -real [lmap inst $cell_registers {dict get $arrivals $inst}]]
            if {[lindex $times end] <= $earliest + $clock_spread_target || [lindex $times 0] < $earliest + 0.04} continue
            set output [$cell findITerm [expr {$family eq "buf" ? "X" : "Y"}]]
            if {[lsearch -exact [lmap iterm [[$output getNet] getITerms] {[[$iterm getInst] getMaster] getType}] BLOCK] >= 0} continue
            lappend candidates [list [lindex $times end] $cell $family $size]
        }
        set round_changes {}
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate latest cell family size
            set old_master [[$cell getMaster] getName]
            replace_cell [$cell getName] sg13g2_${family}_[dict get {1 2 2 4 4 8 8 16} $size]
            set times [lsort -real [lmap inst [dict get $registers $cell] {arrival $inst}]]
            if {[lindex $times 0] < $earliest || [lindex $times end] >= $latest} {
                replace_cell [$cell getName] $old_master
            } else {
                lappend round_changes [list $cell $old_master]
            }
        }
        if {![llength $round_changes]} {
            puts "ECO clock round $round: no clock cell to size up"
            break
        }
        set arrivals [register_arrivals]
        lassign [spread_of $arrivals] new_earliest new_spread
        if {$new_spread >= $spread} {
            foreach change $round_changes {
                lassign $change cell old_master
                replace_cell [$cell getName] $old_master
            }
            puts [format "ECO clock round %d: spread %.3f ns with %d cells sized up, undone" $round $new_spread \
                [llength $round_changes]]
            set arrivals [register_arrivals]
            break
        }
        puts "ECO clock round $round: [llength $round_changes] clock cells sized up"
        incr clock_changes [llength $round_changes]
        set earliest $new_earliest
        set spread $new_spread
    }
    puts [format "ECO clock: register clock spread %.3f ns, %d cells sized up" $spread $clock_changes]
    if {$clock_changes > 0} {
        lassign [misses $setup_margin $hold_margin] setup_miss hold_miss limit_misses
        puts [format "ECO after the clock rounds: setup %.3f ns, hold %.3f ns under margin, %d limit violations" \
            $setup_miss $hold_miss $limit_misses]
    }
}

if {$setup_miss < 0.0 || $hold_miss < 0.0 || $limit_misses > 0 || $clock_changes > 0} {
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
