# Crete-SLL functional ECO on the routed database

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

set step $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
set block ""

proc open_step {odb} {
    global block sdc_file signal_layers
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc save_step {name} {
    global eco_dir
    write_db $eco_dir/$name.odb
    puts "ECO: saved $eco_dir/$name.odb"
}

# Database names escape the brackets of bus bits
proc find_inst {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "ECO: no instance $name in the database"
}
proc find_net {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "ECO: no net $name in the database"
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set max_fanout 8
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
proc is_filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}
proc touched_nets_file {} {
    global eco_dir
    return $eco_dir/touched_nets.txt
}
proc note_touched {nets} {
    set handle [open [touched_nets_file] a]
    foreach net $nets {
        puts $handle [$net getName]
    }
    close $handle
}
proc new_insts {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $::new_names} {
            lappend found $inst
        }
    }
    return $found
}

# Names of the cells that the ECO adds, kept beside the databases
proc read_new_names {} {
    global eco_dir
    set handle [open $eco_dir/new_cells.txt]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

switch $step {
    netlist {
        # Read the release database and the change list
        open_step $::env(ECO_START)
        set handle [open $::env(ECO_CHANGES)]
        set changes [split [string trim [read $handle]] "\n"]
        close $handle
        file delete [touched_nets_file]
        set start_cells [llength [$block getInsts]]
        set new_names {}
        set new_nets [dict create]
        set tie_count 0
        set clock_choices [dict create]
        set freed {}

        # Create the cells, then wire them
        foreach line $changes {
            if {[lindex $line 0] ne "add"} continue
            lassign $line - name master kind
            set cell_master [[ord::get_db] findMaster $master]
            if {$cell_master eq "NULL"} {
                error "ECO: no master $master"
            }
            odb::dbInst_create $block $cell_master $name
            lappend new_names $name
        }
        proc net_of {source} {
            global block new_nets tie_count new_names
            lassign $source kind value
            switch $kind {
                net {
                    return [find_net $value]
                }
                new {
                    if {![dict exists $new_nets $value]} {
                        dict set new_nets $value [odb::dbNet_create $block $value]
                    }
                    return [dict get $new_nets $value]
                }
                tie {
                    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                    set pin [expr {$value ? "L_HI" : "L_LO"}]
                    set name eco_tie_$tie_count
                    incr tie_count
                    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                    lappend new_names $name
                    set net [odb::dbNet_create $block ${name}_net]
                    [find_iterm $tie $pin] connect $net
                    return $net
                }
            }
            error "ECO: unknown source $source"
        }
        foreach line $changes {
            set verb [lindex $line 0]
            switch $verb {
                add {}
                clock {
                    dict set clock_choices [lindex $line 1] [lrange $line 3 end]
                }
                connect {
                    lassign $line - name pin kind value
                    [find_iterm [find_inst $name] $pin] connect [net_of [list $kind $value]]
                }
                drive {
                    lassign $line - name pin value
                    [find_iterm [find_inst $name] $pin] connect [net_of [list new $value]]
                }
                reconnect {
                    lassign $line - name pin kind value
                    set iterm [find_iterm [find_inst $name] $pin]
                    set old [$iterm getNet]
                    $iterm disconnect
                    $iterm connect [net_of [list $kind $value]]
                    lappend freed $old
                    note_touched [list $old]
                    puts "ECO: $name/$pin moved from [$old getName] to [[$iterm getNet] getName]"
                }
                default {
                    error "ECO: unread change line: $line"
                }
            }
        }

        # Sweep the logic that only the moved pins read
        set removed {}
        while {[llength $freed]} {
            set net [lindex $freed 0]
            set freed [lrange $freed 1 end]
            if {[llength [$net getBTerms]]} continue
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads > 0 || $driver eq ""} continue
            set master [[$driver getMaster] getName]
            if {[$driver isBlock] || [[$driver getMaster] findMTerm SCD] ne "NULL" || [string match sg13g2_slgcp* $master]} continue
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            lappend removed "[$driver getName] ($master)"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            foreach input $inputs {
                lappend freed $input
                note_touched [list $input]
            }
        }
        puts "ECO: [llength $new_names] cells added, [llength $removed] cells removed as unread"
        foreach name $removed {
            puts "  removed $name"
        }

        # Keep the names of the new cells and the clock choices for the later steps
        set handle [open $eco_dir/new_cells.txt w]
        puts $handle [join $new_names "\n"]
        close $handle
        set handle [open $eco_dir/clock_choices.txt w]
        dict for {name choices} $clock_choices {
            puts $handle [concat $name $choices]
        }
        close $handle
        save_step eco_1_netlist
    }

    place {
        open_step $eco_dir/eco_1_netlist.odb
        set new_names [read_new_names]
        set ::new_names $new_names
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

        # Aim each new cell at the centre of the placed pins on its nets, leaving out the
        # clock and the nets of more than 16 pins, and repeat for cells that only meet
        # other new cells
        set targets [dict create]
        for {set round 0} {$round < 4} {incr round} {
            foreach inst [new_insts] {
                set xs {}
                set ys {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
                    foreach other [$net getITerms] {
                        set peer [$other getInst]
                        if {$peer eq $inst} continue
                        if {[$peer getName] in $new_names} {
                            if {[dict exists $targets [$peer getName]]} {
                                lassign [dict get $targets [$peer getName]] x y
                                lappend xs $x
                                lappend ys $y
                            }
                        } elseif {[$peer isPlaced]} {
                            lassign [centre $peer] x y
                            lappend xs $x
                            lappend ys $y
                        }
                    }
                }
                if {[llength $xs]} {
                    dict set targets [$inst getName] [list \
                        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
                }
            }
        }

        # Index each row's cells by their extent along the row
        set rows [$block getRows]
        set row_cells [dict create]
        foreach inst [$block getInsts] {
            if {![$inst isPlaced] || [$inst isBlock]} continue
            set box [$inst getBBox]
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
            }
        }

        # Place each new cell on the nearest sites that hold only fill, taking that fill out
        set removed_fill {}
        set free_report {}
        foreach inst [new_insts] {
            set name [$inst getName]
            if {![dict exists $targets $name]} {
                error "ECO: no placed neighbour for $name"
            }
            lassign [dict get $targets $name] target_x target_y
            set width [[$inst getMaster] getWidth]
            set best ""
            set free_sites 0
            foreach row $rows {
                set origin [$row getOrigin]
                set row_y [lindex $origin 1]
                set dy [expr {abs($row_y + $row_height / 2 - $target_y)}]
                if {$dy > 50000} continue
                set row_x [lindex $origin 0]
                set sites [$row getSiteCount]
                set cells [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}]

                # Free sites of the row within 50 um of the target, fill counted as free
                set taken {}
                foreach cell $cells {
                    lassign $cell x0 x1 other
                    if {![is_filler $other]} {
                        lappend taken [list $x0 $x1]
                    }
                }
                set taken [lsort -integer -index 0 $taken]
                set first [expr {max(0, ($target_x - 50000 - $row_x) / $site_width)}]
                set last [expr {min($sites - 1, ($target_x + 50000 - $row_x) / $site_width)}]
                if {$dy <= 50000 - $row_height} {
                    set cursor [expr {$row_x + $first * $site_width}]
                    set limit [expr {$row_x + ($last + 1) * $site_width}]
                    foreach span $taken {
                        lassign $span x0 x1
                        if {$x1 <= $cursor || $x0 >= $limit} continue
                        if {$x0 > $cursor} {
                            incr free_sites [expr {($x0 - $cursor) / $site_width}]
                        }
                        set cursor [expr {max($cursor, $x1)}]
                    }
                    if {$limit > $cursor} {
                        incr free_sites [expr {($limit - $cursor) / $site_width}]
                    }
                }

                # Nearest legal position in this row
                for {set site $first} {$site + $width / $site_width <= $sites && $site <= $last} {incr site} {
                    set x [expr {$row_x + $site * $site_width}]
                    set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                    if {$best ne "" && $cost >= [lindex $best 0]} continue
                    set clear 1
                    foreach span $taken {
                        lassign $span x0 x1
                        if {$x0 < $x + $width && $x1 > $x} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set best [list $cost $x $row_y [$row getOrient]]
                    }
                }
            }
            if {$best eq ""} {
                error "ECO: no free sites within 50 um of $name"
            }
            lassign $best cost x y orient

            # Take out the fill under the new cell
            set kept {}
            foreach cell [dict get $row_cells $y] {
                lassign $cell x0 x1 other
                if {[is_filler $other] && $x0 < $x + $width && $x1 > $x} {
                    lappend removed_fill [$other getName]
                    odb::dbInst_destroy $other
                } else {
                    lappend kept $cell
                }
            }
            lappend kept [list $x [expr {$x + $width}] $inst]
            dict set row_cells $y $kept
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend free_report [format "  %-36s at (%.2f, %.2f) um, %.1f um from its target, %d free sites within 50 um" \
                $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}] $free_sites]
        }
        puts "ECO: new cells placed, [llength $removed_fill] fill cells taken out"
        puts [join $free_report "\n"]
        set handle [open $eco_dir/removed_fill.txt w]
        puts $handle [join $removed_fill "\n"]
        close $handle

        # Clock each new register from the tree leaf of its nearest like register whose
        # leaf drives fewer than the fanout limit of 8
        set handle [open $eco_dir/clock_choices.txt]
        foreach line [split [string trim [read $handle]] "\n"] {
            set inst [find_inst [lindex $line 0]]
            lassign [centre $inst] x y
            set best ""
            foreach name [lrange $line 1 end] {
                set other [find_inst $name]
                if {[sink_count [[find_iterm $other CLK] getNet]] >= $max_fanout} continue
                lassign [centre $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other]
                }
            }
            if {$best eq ""} {
                error "ECO: no leaf with room for [$inst getName]"
            }
            set neighbour [lindex $best 1]
            set clock [[find_iterm $neighbour CLK] getNet]
            [find_iterm $inst CLK] connect $clock
            note_touched [list $clock]
            puts "ECO: [$inst getName] clocked from [$clock getName], as [$neighbour getName]"
        }
        close $handle

        # Fill the gaps beside the new cells and join the supplies
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        save_step eco_2_place
    }

    scan {
        open_step $eco_dir/eco_2_place.odb
        set ::new_names [read_new_names]

        # Insert each new register into the chain link that it lengthens least
        foreach inst [new_insts] {
            if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
            lassign [centre $inst] x y
            set best ""
            foreach other [$block getInsts] {
                if {$other eq $inst || [[$other getMaster] findMTerm SCD] eq "NULL"} continue
                set link [[find_iterm $other SCD] getNet]
                if {$link eq "NULL"} continue
                set driver ""
                foreach iterm [$link getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || [[$driver getMaster] findMTerm SCD] eq "NULL"} continue
                lassign [centre $driver] ax ay
                lassign [centre $other] bx by
                set added [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
                if {$best eq "" || $added < [lindex $best 0]} {
                    set best [list $added $driver $other $link]
                }
            }
            lassign $best added driver next link
            set q_net [[find_iterm $inst Q] getNet]
            [find_iterm $inst SCD] connect $link
            [find_iterm $next SCD] disconnect
            [find_iterm $next SCD] connect $q_net

            # Take scan_en from the nearest flop whose branch has room under the fanout limit
            set enable ""
            foreach other [$block getInsts] {
                if {$other eq $inst || [[$other getMaster] findMTerm SCE] eq "NULL"} continue
                set net [[find_iterm $other SCE] getNet]
                if {$net eq "NULL" || [sink_count $net] >= $max_fanout} continue
                lassign [centre $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$enable eq "" || $distance < [lindex $enable 0]} {
                    set enable [list $distance $net]
                }
            }
            if {$enable eq ""} {
                error "ECO: no scan_en branch with room for [$inst getName]"
            }
            [find_iterm $inst SCE] connect [lindex $enable 1]
            note_touched [list $link $q_net [lindex $enable 1]]
            puts [format "ECO: %s stitched between %s and %s, %.1f um more chain wire" \
                [$inst getName] [$driver getName] [$next getName] [expr {$added / 1000.0}]]
        }

        # Trace every chain from its scan input to its scan output
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set flops {}
            while {1} {

                # Follow buffers and inverters from the net to the one scan input or output it reaches
                set nets [list $net]
                set scan_loads {}
                set ends 0
                while {[llength $nets]} {
                    set current [lindex $nets 0]
                    set nets [lrange $nets 1 end]
                    foreach bterm [$current getBTerms] {
                        if {[$bterm getName] eq "scan_out\[$chain\]"} {
                            incr ends
                        }
                    }
                    foreach iterm [$current getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[[$iterm getMTerm] getName] eq "SCD"} {
                            lappend scan_loads $inst
                        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                            lappend nets [[find_iterm $inst X] getNet]
                        } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
                            lappend nets [[find_iterm $inst Y] getNet]
                        }
                    }
                }
                if {$ends} break
                if {[llength $scan_loads] != 1} {
                    error "ECO: chain $chain reaches [llength $scan_loads] scan inputs after [llength $flops] flops"
                }
                set flop [lindex $scan_loads 0]
                lappend flops $flop
                set net [[find_iterm $flop Q] getNet]
                if {[llength $flops] > 2000} {
                    error "ECO: chain $chain does not end"
                }
            }
            puts [format "  chain %d: %5d flops, %s to %s" $chain [llength $flops] \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        }
        save_step eco_3_scan
    }

    route {
        open_step $eco_dir/eco_3_scan.odb
        set ::new_names [read_new_names]

        # Take the wires off the touched nets and the nets of the new cells
        set touched [dict create]
        set handle [open [touched_nets_file]]
        foreach name [split [string trim [read $handle]] "\n"] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set touched $name $net
            }
        }
        close $handle
        foreach inst [new_insts] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
        global_route -start_incremental
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        set handle [open $eco_dir/rerouted_nets.txt w]
        puts $handle [join [lsort [dict keys $touched]] "\n"]
        close $handle
        puts "ECO: [dict size $touched] nets routed again"
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $eco_dir/eco_4_route_drc.rpt -verbose 1
        puts "ECO: router violations [count_violations $eco_dir/eco_4_route_drc.rpt], antenna faults [check_antennas]"
        puts "ECO: wiring faults [mend_wiring]"
        save_step eco_4_route
    }

    timing {
        open_step $eco_dir/eco_4_route.odb
        set ::new_names [read_new_names]
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        extract_parasitics -ext_model_file $rules
        write_spef $eco_dir/eco_4_route.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $eco_dir/eco_4_route.spef
        }

        # Time the paths through the new cells: setup at the slow corner and hold at the
        # fast one, with the hold margin of the routed ECO
        set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
        proc new_path_slack {} {
            set worst_setup ""
            set worst_hold ""
            foreach inst [new_insts] {
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
                set pins [get_pins -of_objects [get_cells [$inst getName]]]
                foreach {kind corner} {max slow min fast} {
                    set path [lindex [find_timing_paths -through $pins -path_delay $kind -corner $corner] 0]
                    if {$path eq ""} {
                        error "ECO: no timed path through [$inst getName]"
                    }
                    set slack [get_property $path slack]
                    puts [format "  %-36s %s %-4s slack %7.3f ns to %s" [$inst getName] $corner \
                        [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path endpoint]]]
                    if {$kind eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
                        set worst_setup $slack
                    }
                    if {$kind eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
                        set worst_hold $slack
                    }
                }
            }
            puts [format "ECO: paths through the new cells: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
            return [list $worst_setup $worst_hold]
        }
        lassign [new_path_slack] worst_setup worst_hold

        # Repair only what the change creates: pad each new path's hold end that misses with
        # a delay cell, and give each new cell on a setup miss the next drive strength.
        # Every start cell that kept its master is locked while the repaired cells are
        # legalized.
        if {$worst_setup < 0.0 || $worst_hold < $hold_margin} {
            set before [dict create]
            foreach inst [$block getInsts] {
                dict set before [$inst getName] [[$inst getMaster] getName]
            }
            remove_fillers
            global_route -start_incremental
            set padded 0
            foreach inst [new_insts] {
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
                set pins [get_pins -of_objects [get_cells [$inst getName]]]
                set path [lindex [find_timing_paths -through $pins -path_delay min -corner fast] 0]
                if {[get_property $path slack] < $hold_margin} {
                    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_property $path endpoint]] \
                        -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
                    incr padded
                }
                set path [lindex [find_timing_paths -through $pins -path_delay max -corner slow] 0]
                if {[get_property $path slack] < 0.0} {
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(.*)_(\d)$} $master - stem strength]} {
                        set stronger [[ord::get_db] findMaster ${stem}_[expr {$strength * 2}]]
                        if {$stronger ne "NULL"} {
                            $inst swapMaster $stronger
                        }
                    }
                }
            }
            set changed {}
            set locked {}
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
                    if {[$inst getPlacementStatus] eq "PLACED"} {
                        $inst setPlacementStatus LOCKED
                        lappend locked $inst
                    }
                } else {
                    lappend changed $inst
                }
            }
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            puts "ECO: repair changed [llength $changed] cells"

            # Route the nets of the repaired cells again, then fill and join the supplies
            set touched [dict create]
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
            note_touched [dict values $touched]
            global_route -end_incremental
            detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
                -output_drc $eco_dir/eco_5_repair_drc.rpt -verbose 1
            puts "ECO: [dict size $touched] repaired nets routed again, router violations [count_violations $eco_dir/eco_5_repair_drc.rpt]"
            puts "ECO: wiring faults [mend_wiring]"
            filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
            global_connect
            check_placement

            # Time the repaired layout, and stop if the change still misses
            extract_parasitics -ext_model_file $rules
            write_spef $eco_dir/eco_5_timing.spef
            foreach corner {slow fast} {
                read_spef -corner $corner $eco_dir/eco_5_timing.spef
            }
            lassign [new_path_slack] worst_setup worst_hold
            if {$worst_setup < 0.0 || $worst_hold < $hold_margin} {
                error "ECO: the change still misses after repair (setup $worst_setup, hold $worst_hold against $hold_margin)"
            }
        } else {
            puts "ECO: no repair needed"
        }
        save_step eco_5_timing
    }

    final {
        open_step $eco_dir/eco_5_timing.odb
        set final_dir $eco_dir/final
        file mkdir $final_dir
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_db $final_dir/crete_sll.odb
        write_def $final_dir/crete_sll.def
        write_verilog $final_dir/crete_sll.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
        extract_parasitics -ext_model_file $rules
        write_spef $final_dir/crete_sll.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $final_dir/crete_sll.spef
        }
        puts "Final"
        write_stage_report $eco_dir/eco_5_final.rpt "Crete-SLL ECO layout, extracted parasitics"
    }

    default {
        error "ECO: unknown step $step"
    }
}
