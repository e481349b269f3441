# Crete-SLL change of function in metal on the spare cells

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

set step $::env(CHANGE_STEP)
set change_dir $::env(CHANGE_DIR)
set block ""
set max_fanout 8

# The change routes on Metal1 to Metal4, so that Metal5 and the layers above keep their
# masks, and takes no scan link or scan_en branch that has wires there. The nets with
# wires on those layers are special while the router runs, so that it keeps them as
# they are: a top layer below their wires would make it route them all again. The base
# layers, the cells and the fill cells never change.
set change_top_layer Metal4
set held_nets [dict create]
foreach name [split [string trim [read [set handle [open $::env(CHANGE_HELD_NETS)]]]] "\n"] {
    dict set held_nets $name 1
}
close $handle

proc is_held {net} {
    global held_nets
    return [dict exists $held_nets [string map {\\ {}} [$net getName]]]
}

proc open_step {odb} {
    global block sdc_file signal_layers
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc save_step {name} {
    global change_dir
    write_db $change_dir/$name.odb
    puts "Change: saved $change_dir/$name.odb"
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "Change: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Wire signature of a net: a checksum of its wire's whole encoding
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set codes {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    return [zlib crc32 $codes]
}

# Nets whose wires differ from the start layout's
proc changed_nets {} {
    global block change_dir
    set start [dict create]
    set handle [open $change_dir/start_wires.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set start [lindex $line 0] [lindex $line 1]
    }
    close $handle
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set now [wire_signature $net]
        if {[dict exists $start $name] ? [dict get $start $name] ne $now : $now ne ""} {
            lappend changed $name
        }
    }
    set handle [open $change_dir/rerouted_nets.txt w]
    puts $handle [join [lsort $changed] "\n"]
    close $handle
    return $changed
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# The nearest tie of a value with room, for an input that the change ties
proc nearest_tie {inst value} {
    global block max_fanout
    lassign [centre $inst] x y
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set best ""
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $master} continue
        set net [[lindex [$tie getITerms] 0] getNet]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [sink_count $net] >= $max_fanout} continue
        lassign [centre $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "Change: no tie of value $value with room near [$inst getName]"
    }
    return [lindex $best 1]
}

# The net that an edit names: an existing net, a new net or a tie
proc edit_net {inst kind value} {
    global block
    switch $kind {
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                error "Change: no net $value"
            }
        }
        new {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $value]
            }
        }
        tie {
            set net [nearest_tie $inst $value]
        }
        default {
            error "Change: unknown net kind $kind"
        }
    }
    return $net
}

# Move a pin to a net, and note both nets as touched
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Trace every chain from its scan input to its scan output, print each chain's length
# if asked, and return each flop's chain
proc trace_chains {{report 1}} {
    global block scan_chain_count
    set chain_of [dict create]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while {1} {

            # Follow buffers and inverters to the one scan input or output that the net reaches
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
                error "Change: chain $chain reaches [llength $scan_loads] scan inputs after [llength $flops] flops"
            }
            set flop [lindex $scan_loads 0]
            lappend flops $flop
            set net [[find_iterm $flop Q] getNet]
            if {[llength $flops] > 2000} {
                error "Change: chain $chain does not end"
            }
        }
        foreach flop $flops {
            dict set chain_of $flop $chain
        }
        if {$report} {
            puts [format "  chain %d: %5d flops, %s to %s" $chain [llength $flops] \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        }
    }
    return $chain_of
}

switch $step {
    connect {
        open_step $::env(CHANGE_START)
        set touched [dict create]

        # Signatures of every routed net of the start layout
        set handle [open $change_dir/start_wires.txt w]
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            puts $handle [list [$net getName] [wire_signature $net]]
        }
        close $handle

        # Wire each used spare's pins to the change's nets, off their ties
        set used {}
        foreach line [read_lines $::env(CHANGE_EDITS)] {
            set fields [split $line]
            switch [lindex $fields 0] {
                use {
                    lassign $fields - name master role
                    set inst [$block findInst $name]
                    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                        error "Change: no spare $name of $master"
                    }
                    lappend used $inst
                    puts "Change: $name ($master) serves $role"
                }
                connect {
                    lassign $fields - name pin kind value
                    set inst [$block findInst $name]
                    move_pin [find_iterm $inst $pin] [edit_net $inst $kind $value]
                }
                rewire {
                    lassign $fields - name pin kind value
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        error "Change: no cell $name to rewire"
                    }
                    move_pin [find_iterm $inst $pin] [edit_net $inst $kind $value]
                    puts "Change: $name/$pin rewired to $value"
                }
                default {
                    error "Change: unread edit $line"
                }
            }
        }

        # Insert each used flop at the link that it lengthens least in the chain that the
        # assignment gives it. Of the assignments that keep every chain no longer than the
        # longest one, so that the scan load takes as many cycles as before, the one with
        # the least added chain wire is taken. Balancing the chains to one flop instead
        # took detours of up to 2.6 mm on the flops' weak outputs. Take each flop's scan
        # enable from the nearest scan_en branch with room.
        set chain_of [trace_chains 0]
        set lengths [lrepeat $scan_chain_count 0]
        dict for {flop chain} $chain_of {
            lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        }
        set longest [tcl::mathfunc::max {*}$lengths]
        set flops {}
        foreach inst $used {
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend flops $inst
            }
        }
        set links {}
        foreach other [$block getInsts] {
            if {[lsearch -exact $flops $other] >= 0 || ![dict exists $chain_of $other]} continue
            set link [[find_iterm $other SCD] getNet]
            if {$link eq "NULL" || [string match spare_* [$link getName]] || [is_held $link]} continue
            set driver ""
            foreach iterm [$link getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![dict exists $chain_of $driver]} continue
            lappend links [list [dict get $chain_of $other] $driver $other $link]
        }
        proc detour {inst driver next} {
            lassign [centre $inst] x y
            lassign [centre $driver] ax ay
            lassign [centre $next] bx by
            return [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
        }
        set cheapest [dict create]
        foreach inst $flops {
            foreach entry $links {
                lassign $entry chain driver next link
                set added [detour $inst $driver $next]
                if {![dict exists $cheapest $inst $chain] || $added < [dict get $cheapest $inst $chain]} {
                    dict set cheapest $inst $chain $added
                }
            }
        }
        proc assign_chains {flops lengths longest cheapest} {
            if {![llength $flops]} {
                return [list 0 {}]
            }
            set inst [lindex $flops 0]
            set best ""
            dict for {chain added} [dict get $cheapest $inst] {
                if {[lindex $lengths $chain] >= $longest} continue
                set rest [assign_chains [lrange $flops 1 end] \
                    [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]] $longest $cheapest]
                if {$rest eq ""} continue
                set total [expr {$added + [lindex $rest 0]}]
                if {$best eq "" || $total < [lindex $best 0]} {
                    set best [list $total [concat [list $chain] [lindex $rest 1]]]
                }
            }
            return $best
        }
        set assignment [assign_chains $flops $lengths $longest $cheapest]
        if {$assignment eq ""} {
            error "Change: the used flops do not fit the chains within $longest flops"
        }
        foreach inst $flops chain [lindex $assignment 1] {
            set best ""
            foreach other [$block getInsts] {
                if {![dict exists $chain_of $other] || [dict get $chain_of $other] != $chain || $other eq $inst} continue
                set link [[find_iterm $other SCD] getNet]
                if {$link eq "NULL" || [is_held $link]} continue
                set driver ""
                foreach iterm [$link getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![dict exists $chain_of $driver]} continue
                set added [detour $inst $driver $other]
                if {$best eq "" || $added < [lindex $best 0]} {
                    set best [list $added $driver $other $link]
                }
            }
            lassign $best added driver next link
            lassign [centre $inst] x y
            dict set chain_of $inst $chain
            lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
            move_pin [find_iterm $inst SCD] $link
            move_pin [find_iterm $next SCD] [[find_iterm $inst Q] getNet]

            set enable ""
            foreach other [$block getInsts] {
                if {$other eq $inst || [[$other getMaster] findMTerm SCE] eq "NULL"} continue
                set net [[find_iterm $other SCE] getNet]
                if {$net eq "NULL" || [string match spare_* [$net getName]] || [is_held $net] ||
                    [sink_count $net] >= $max_fanout} continue
                lassign [centre $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$enable eq "" || $distance < [lindex $enable 0]} {
                    set enable [list $distance $net]
                }
            }
            if {$enable eq ""} {
                error "Change: no scan_en branch with room for [$inst getName]"
            }
            move_pin [find_iterm $inst SCE] [lindex $enable 1]
            puts [format "Change: %s stitched into chain %d between %s and %s, %.1f um more chain wire, scan enable from %s" \
                [$inst getName] $chain [$driver getName] [$next getName] [expr {$added / 1000.0}] [[lindex $enable 1] getName]]
        }
        trace_chains

        # Every used pin has left its tie, and no net is over the fanout limit
        foreach inst $used {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[sink_count $net] > $max_fanout} {
                    error "Change: net [$net getName] has [sink_count $net] loads"
                }
            }
        }
        set handle [open $change_dir/touched_nets.txt w]
        puts $handle [join [lsort [dict keys $touched]] "\n"]
        close $handle
        puts "Change: [llength $used] spares used, [dict size $touched] nets touched"
        save_step change_1_connect
    }

    route {
        open_step $change_dir/change_1_connect.odb

        # Take the wires off the touched nets and route them again below the held layers
        set touched [dict create]
        foreach name [read_lines $change_dir/touched_nets.txt] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "Change: touched net $name is missing"
            }
            dict set touched $name $net
        }
        foreach name [dict keys $touched] {
            if {[is_held [dict get $touched $name]]} {
                error "Change: touched net $name has wires on the held layers"
            }
        }
        set held {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [is_held $net] && ![dict exists $touched [$net getName]]} {
                $net setSpecial
                lappend held $net
            }
        }
        puts "Change: [llength $held] nets with wires on the held layers kept as special nets while routing"
        set_routing_layers -signal Metal1-$change_top_layer -clock Metal1-$change_top_layer
        global_route -start_incremental
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        puts "Change: [dict size $touched] nets routed"
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $change_top_layer \
            -output_drc $change_dir/change_2_route_drc.rpt -verbose 1
        puts "Change: router violations [count_violations $change_dir/change_2_route_drc.rpt], antenna faults [check_antennas]"

        # Route again each net whose wiring the check still faults
        for {set round 1} {[set faults [mend_wiring]] > 0} {incr round} {
            if {$round > 3} {
                error "Change: $faults wiring faults after three rounds"
            }
            set faulted [wiring_fault_nets]
            global_route -start_incremental
            foreach name $faulted {
                set net [$block findNet $name]
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                dict set touched $name $net
            }
            global_route -end_incremental
            detailed_route -bottom_routing_layer Metal1 -top_routing_layer $change_top_layer \
                -output_drc $change_dir/change_2_route_drc.rpt -verbose 1
            puts "Change: round $round, [llength $faulted] faulted nets routed again, router violations [count_violations $change_dir/change_2_route_drc.rpt]"
        }
        foreach net $held {
            $net clearSpecial
        }
        puts "Change: wiring faults 0"
        set violations [count_violations $change_dir/change_2_route_drc.rpt]
        if {$violations > 0} {
            error "Change: $violations router violations"
        }

        # Nets whose wires the router changed beyond the touched ones
        set changed [changed_nets]
        set others [llength [lmap name $changed {expr {[dict exists $touched $name] ? [continue] : $name}}]]
        puts "Change: [llength $changed] nets differ from the start layout, $others of them not touched by the change"
        save_step change_2_route
    }

    timing {
        open_step $change_dir/change_2_route.odb
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        extract_parasitics -ext_model_file $rules
        write_spef $change_dir/change_2_route.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $change_dir/change_2_route.spef
        }

        # The change repairs with spares alone, so a miss stops it
        set setup [worst_slack -max -corner slow]
        set hold [worst_slack -min -corner fast]
        puts [format "Change: worst setup slack %.3f ns, worst hold slack %.3f ns, extracted" $setup $hold]
        foreach inst_name [lmap line [read_lines $::env(CHANGE_EDITS)] {
                expr {[lindex $line 0] eq "use" ? [lindex $line 1] : [continue]}}] {
            foreach pin {D A A0 A1 S B B1 A2} {
                set pins [get_pins -quiet $inst_name/$pin]
                if {[llength $pins] == 0} continue
                set net [[find_iterm [$block findInst $inst_name] $pin] getNet]
                if {$net eq "NULL" || [string match spare_* [$net getName]]} continue
                set path_max [find_timing_paths -through $pins -path_delay max -corner slow]
                set path_min [find_timing_paths -through $pins -path_delay min -corner fast]
                puts [format "  %-22s %-3s setup %7.3f ns  hold %7.3f ns" $inst_name $pin \
                    [get_property $path_max slack] [get_property $path_min slack]]
            }
        }
        write_stage_report $change_dir/change_3_timing.rpt "Crete-SLL change in metal, extracted parasitics"
        if {$setup < 0 || $hold < 0} {
            error "Change: timing misses after routing, which spares alone must repair"
        }
        save_step change_3_timing
    }

    final {
        open_step $change_dir/change_3_timing.odb
        set final_dir $change_dir/final
        file mkdir $final_dir
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_db $final_dir/crete_sll.odb
        write_def $final_dir/crete_sll.def
        write_verilog $final_dir/crete_sll.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
        extract_parasitics -ext_model_file $rules
        write_spef $final_dir/crete_sll.spef
    }

    default {
        error "Change: unknown step $step"
    }
}
