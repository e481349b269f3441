# Crete-SLL spare cells on the routed database

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

set step $::env(SPARE_STEP)
set spare_dir $::env(SPARE_DIR)
set block ""

# Gate cluster contents in placement order: name, master, and the tie of each input. A
# cluster beside a unit's control logic holds a second NAND2, NOR2 and inverter.
set cluster_cells {
    mux    sg13g2_mux2_1    {A0 lo A1 lo S lo}
    xor    sg13g2_xor2_1    {A lo B lo}
    buf    sg13g2_buf_4     {A lo}
    aoi    sg13g2_a21oi_1   {A1 hi A2 hi B1 lo}
    oai    sg13g2_o21ai_1   {A1 lo A2 lo B1 hi}
    nand_0 sg13g2_nand2_1   {A hi B hi}
    nor_0  sg13g2_nor2_1    {A lo B lo}
    inv_0  sg13g2_inv_1     {A lo}
}
set unit_cells {
    nand_1 sg13g2_nand2_1   {A hi B hi}
    nor_1  sg13g2_nor2_1    {A lo B lo}
    inv_1  sg13g2_inv_1     {A lo}
}
set max_fanout 8

# Flop groups: two scan flops on a clock leaf of their own, which hangs on a branch of
# the free-running tree with room. They stay off the scan chains.
set group_cells {
    clock  sg13g2_buf_4     {}
    flop_0 sg13g2_sdfrbpq_1 {D lo SCD lo SCE lo RESET_B hi}
    flop_1 sg13g2_sdfrbpq_1 {D lo SCD lo SCE lo RESET_B hi}
}
set flop_bound 450000

# Lattice rows 170 um apart, points 340 um apart in a row, odd rows shifted by half
set lattice_step 170000
set spread_bound 200000

proc open_step {odb} {
    global block sdc_file signal_layers
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc save_step {name} {
    global spare_dir
    write_db $spare_dir/$name.odb
    puts "Spares: saved $spare_dir/$name.odb"
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "Spares: [$inst getName] has no pin $pin"
    }
    return $iterm
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
proc is_filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}
proc is_spare {inst} {
    string match spare_* [$inst getName]
}
proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}
proc spare_insts {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            lappend found $inst
        }
    }
    return $found
}
proc note_touched {nets} {
    global spare_dir
    set handle [open $spare_dir/touched_nets.txt a]
    foreach net $nets {
        puts $handle [$net getName]
    }
    close $handle
}

# A clock net that reaches the clock port through buffers and inverters alone
proc free_running {net} {
    global free_running_of
    set name [$net getName]
    if {[info exists free_running_of($name)]} {
        return $free_running_of($name)
    }
    set result 0
    if {[llength [$net getBTerms]]} {
        set result 1
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
                set result [free_running [[find_iterm $driver A] getNet]]
            }
        }
    }
    set free_running_of($name) $result
    return $result
}

# Flops of a scan chain in shift order, from its scan input to its scan output,
# through buffers, delay cells and inverters
proc trace_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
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
            error "Spares: chain $chain reaches [llength $scan_loads] scan inputs after [llength $flops] flops"
        }
        set flop [lindex $scan_loads 0]
        lappend flops $flop
        set net [[find_iterm $flop Q] getNet]
        if {[llength $flops] > 2000} {
            error "Spares: chain $chain does not end"
        }
    }
    return $flops
}

# Standard cells of the function: placed, not a macro, not fill and not a spare
proc function_cells {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced] || [is_filler $inst] || [is_spare $inst]} continue
        lappend found $inst
    }
    return $found
}

# Wire signature of a net: a checksum of its wire's whole encoding, to find the nets that
# the router changed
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

# Nets whose wires differ from the start layout's, which the route step saves. The
# abstract carries the wires of the port nets, so none of those may change.
proc changed_nets {} {
    global block spare_dir
    set start [dict create]
    set handle [open $spare_dir/start_wires.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set start [lindex $line 0] [lindex $line 1]
    }
    close $handle
    set changed {}
    set ports {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set now [wire_signature $net]
        if {[dict exists $start $name] ? [dict get $start $name] ne $now : $now ne ""} {
            lappend changed $name
            if {[llength [$net getBTerms]]} {
                lappend ports $name
            }
        }
    }
    if {[llength $ports]} {
        error "Spares: the router changed the wires of port nets $ports"
    }
    set handle [open $spare_dir/rerouted_nets.txt w]
    puts $handle [join [lsort $changed] "\n"]
    close $handle
    return $changed
}

# Legalize the changed cells with every other cell locked, route their nets again and
# fill. The caller has taken the fill out and started incremental global routing.
proc legalize_and_route {changed report} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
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
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $report -verbose 1
    puts "Spares: [llength $changed] cells legalized, [dict size $touched] nets routed again, router violations [count_violations $report]"
    if {[set faults [mend_wiring]] > 0} {
        error "Spares: $faults wiring faults after routing the changed cells again"
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}

switch $step {
    place {
        open_step $::env(SPARE_START)
        file delete $spare_dir/touched_nets.txt
        set core [$block getCoreArea]
        set rows [$block getRows]
        set site_width [[[lindex $rows 0] getSite] getWidth]
        set row_height [[[lindex $rows 0] getSite] getHeight]

        # Areas closed to spares: the macros with their halos, and the placement blockages
        set closed {}
        set halo [expr {round($macro_halo * 1000)}]
        foreach inst [$block getInsts] {
            if {[$inst isBlock]} {
                set box [$inst getBBox]
                lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        # Keep spares out of the strip behind the pins, so that their nets leave the ports'
        # wires, and with them the abstract, as they are
        set strip [expr {round($pin_edge_strip * 1000)}]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend closed [list [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $strip}] \
                    [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $strip}]]
            }
        }

        # Free spans of each row: sites that hold only fill and lie outside the closed areas
        set taken [dict create]
        set fill_cells [dict create]
        foreach inst [$block getInsts] {
            if {![$inst isPlaced] || [$inst isBlock]} continue
            set box [$inst getBBox]
            if {[is_filler $inst]} {
                dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
            } else {
                dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
            }
        }
        set free [dict create]
        set row_orient [dict create]
        foreach row $rows {
            lassign [$row getOrigin] row_x row_y
            set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
            dict set row_orient $row_y [$row getOrient]
            set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
            foreach area $closed {
                lassign $area x0 y0 x1 y1
                if {$y0 < $row_y + $row_height && $y1 > $row_y} {
                    lappend spans [list $x0 $x1]
                }
            }
            set cursor $row_x
            set gaps {}
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span x0 x1
                if {$x0 > $cursor} {
                    lappend gaps [list $cursor [expr {min($x0, $row_end)}]]
                }
                set cursor [expr {max($cursor, $x1)}]
                if {$cursor >= $row_end} break
            }
            if {$cursor < $row_end} {
                lappend gaps [list $cursor $row_end]
            }
            dict set free $row_y [list $row_x $gaps]
        }

        # Nearest free position for a cell of the given width, cost along x plus y
        proc nearest_free {target_x target_y width} {
            global free row_height site_width
            set best ""
            set order {}
            foreach row_y [dict keys $free] {
                lappend order [list [expr {abs($row_y + $row_height / 2 - $target_y)}] $row_y]
            }
            foreach pair [lsort -integer -index 0 $order] {
                lassign $pair dy row_y
                if {$best ne "" && $dy >= [lindex $best 0]} break
                lassign [dict get $free $row_y] row_x gaps
                foreach gap $gaps {
                    lassign $gap g0 g1
                    if {$g1 - $g0 < $width} continue
                    set x [expr {$target_x - $width / 2}]
                    set x [expr {min(max($x, $g0), $g1 - $width)}]
                    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
                    if {$x < $g0} {
                        incr x $site_width
                    }
                    if {$x + $width > $g1} continue
                    set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $row_y]
                    }
                }
            }
            return $best
        }

        # Take a span out of a row's free gaps
        proc take_span {row_y x0 x1} {
            global free
            lassign [dict get $free $row_y] row_x gaps
            set kept {}
            foreach gap $gaps {
                lassign $gap g0 g1
                if {$g1 <= $x0 || $g0 >= $x1} {
                    lappend kept $gap
                    continue
                }
                if {$g0 < $x0} {
                    lappend kept [list $g0 $x0]
                }
                if {$g1 > $x1} {
                    lappend kept [list $x1 $g1]
                }
            }
            dict set free $row_y [list $row_x $kept]
        }

        # Control registers: registers of at most 4 bits, by unit
        set bits [dict create]
        set places [dict create]
        foreach inst [$block getInsts] {
            if {![is_scan_flop $inst]} continue
            set name [$inst getName]
            if {![regexp {^(.*?)(\\\[\d+\\\])?\$_} $name - register]} continue
            dict incr bits $register
            dict lappend places $register [centre $inst]
        }
        set unit_places [dict create]
        dict for {register count} $bits {
            if {$count > 4} continue
            set unit [lindex [split $register .] 0]
            if {$unit eq $register} continue
            foreach place [dict get $places $register] {
                dict lappend unit_places $unit $place
            }
        }

        # Cluster targets: one at the control register of each unit that lies nearest to
        # the median place of the unit's control registers
        set targets {}
        dict for {unit unit_list} $unit_places {
            set xs [lsort -integer [lmap place $unit_list {lindex $place 0}]]
            set ys [lsort -integer [lmap place $unit_list {lindex $place 1}]]
            set middle [expr {[llength $xs] / 2}]
            set median_x [lindex $xs $middle]
            set median_y [lindex $ys $middle]
            set best ""
            foreach place $unit_list {
                lassign $place x y
                set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
            lassign $best - x y
            lappend targets [list $unit $x $y]
            puts [format "Spares: unit cluster %-16s at (%.1f, %.1f) um, %d control registers" $unit \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs]]
        }

        # Lattice points that serve a cell. In coordinates u = x + y and v = x - y the
        # lattice is a square grid of twice the step, so the nearest point of a cell is
        # found by rounding, and it lies within one step along x plus y.
        set x0 [$core xMin]
        set y0 [$core yMin]
        set pitch [expr {2 * $lattice_step}]
        set served [dict create]
        set cells [function_cells]
        foreach inst $cells {
            lassign [centre $inst] x y
            set u [expr {($x - $x0) + ($y - $y0)}]
            set v [expr {($x - $x0) - ($y - $y0)}]
            set i [expr {round(double($u) / $pitch)}]
            set j [expr {round(double($v) / $pitch)}]
            dict incr served [list $i $j]
        }
        foreach key [lsort [dict keys $served]] {
            lassign $key i j
            set x [expr {$x0 + ($i + $j) * $lattice_step}]
            set y [expr {$y0 + ($i - $j) * $lattice_step}]
            lappend targets [list lattice $x $y]
        }
        puts "Spares: [dict size $unit_places] unit clusters, [dict size $served] lattice points that serve cells"

        # Place named cells at a target, each on the nearest free sites, fill taken out
        set cluster_report {}
        set removed_fill 0
        proc place_cells {prefix members target_x target_y} {
            global block fill_cells removed_fill row_orient
            set worst 0
            foreach {name master} $members {
                set cell_master [[ord::get_db] findMaster $master]
                set width [$cell_master getWidth]
                set best [nearest_free $target_x $target_y $width]
                if {$best eq ""} {
                    error "Spares: no free sites for $prefix"
                }
                lassign $best cost x y
                take_span $y $x [expr {$x + $width}]
                set kept {}
                foreach fill [expr {[dict exists $fill_cells $y] ? [dict get $fill_cells $y] : {}}] {
                    lassign $fill f0 f1 inst
                    if {$f0 < $x + $width && $f1 > $x} {
                        odb::dbInst_destroy $inst
                        incr removed_fill
                    } else {
                        lappend kept $fill
                    }
                }
                dict set fill_cells $y $kept
                set inst [odb::dbInst_create $block $cell_master ${prefix}_$name]
                $inst setOrient [dict get $row_orient $y]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set worst [expr {max($worst, $cost)}]
            }
            return $worst
        }
        set cluster_count 0
        proc place_cluster {origin target_x target_y} {
            global cluster_cells unit_cells cluster_count cluster_report
            set index $cluster_count
            incr cluster_count
            set contents $cluster_cells
            if {$origin ni {lattice cover}} {
                lappend contents {*}$unit_cells
            }
            set members {}
            foreach {name master ties} $contents {
                lappend members $name $master
            }
            lappend members tie_hi sg13g2_tiehi tie_lo_0 sg13g2_tielo tie_lo_1 sg13g2_tielo
            set worst [place_cells spare_$index $members $target_x $target_y]
            lappend cluster_report [format "spare_%d %s %.2f %.2f %.2f" $index $origin \
                [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] [expr {$worst / 1000.0}]]
        }
        foreach target $targets {
            lassign $target origin x y
            place_cluster $origin $x $y
        }

        # Distance from each function cell to the nearest spare of each kind, and the
        # farthest cell with its distance, for the given kinds
        set cells [function_cells]
        set cell_places {}
        foreach inst $cells {
            lappend cell_places [concat [centre $inst] [list [$inst getName]]]
        }
        proc farthest_cell {kinds} {
            global cell_places
            set by_kind [dict create]
            foreach inst [spare_insts] {
                set master [[$inst getMaster] getName]
                if {$master in $kinds && ![string match *_clock* [$inst getName]]} {
                    dict lappend by_kind $master [centre $inst]
                }
            }
            set farthest ""
            foreach place $cell_places {
                lassign $place x y name
                set reach 0
                foreach kind $kinds {
                    set nearest ""
                    foreach spot [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}] {
                        lassign $spot sx sy
                        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                        if {$nearest eq "" || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                    if {$nearest eq ""} {
                        set nearest 1000000000
                    }
                    set reach [expr {max($reach, $nearest)}]
                }
                if {$farthest eq "" || $reach > [lindex $farthest 0]} {
                    set farthest [list $reach $x $y $name]
                }
            }
            return $farthest
        }

        # Add a gate cluster at the farthest cell until every cell is within the bound
        set gate_kinds {}
        foreach {name master ties} $cluster_cells {
            lappend gate_kinds $master
        }
        set added 0
        while {1} {
            lassign [farthest_cell $gate_kinds] reach x y name
            puts [format "Spares: farthest cell from a gate kind %s, %.1f um" $name [expr {$reach / 1000.0}]]
            if {$reach <= $spread_bound} break
            place_cluster cover $x $y
            incr added
            if {$added > 40} {
                error "Spares: cover clusters do not converge"
            }
        }
        puts "Spares: $cluster_count gate clusters ($added added to cover)"

        # Clock nets whose driver is too weak for a group's clock buffer and wire. Two
        # groups on one sg13g2_buf_1 branch of the 7.7 ns grade gave it 0.42 ns of slew
        # and the tree 0.33 ns of skew, so the grade leaves such nets out.
        set skip_drivers [expr {[info exists ::env(SPARE_SKIP_DRIVERS)] ? $::env(SPARE_SKIP_DRIVERS) : {}}]
        proc weak_driver {net} {
            global skip_drivers
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $skip_drivers} {
                    return 1
                }
            }
            return 0
        }

        # Branches of the free-running tree: the nets that drive the buffers of its flop
        # leaves. Each branch with room gets a flop group at the centre of its leaf buffers.
        set branches [dict create]
        foreach inst $cells {
            if {![is_scan_flop $inst]} continue
            set leaf [[find_iterm $inst CLK] getNet]
            if {![free_running $leaf]} continue
            foreach iterm [$leaf getITerms] {
                if {![$iterm isOutputSignal]} continue
                set buffer [$iterm getInst]
                if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
                set parent [[find_iterm $buffer A] getNet]
                if {[sink_count $parent] < $max_fanout && ![weak_driver $parent]} {
                    dict set branches [$parent getName] $parent
                }
            }
        }
        set group_count 0
        set group_report {}
        set room [dict create]
        dict for {name net} $branches {
            dict set room $name [expr {$max_fanout - [sink_count $net]}]
        }
        set gate_nets [dict create]
        proc place_group {origin branch target_x target_y} {
            global group_cells group_count group_report room gate_nets
            set index $group_count
            incr group_count
            dict incr room $branch -1
            set members {}
            if {[dict exists $gate_nets $branch]} {
                lassign [branch_centre [$::block findNet $branch]] source_x source_y
                place_cells spare_g$index {clock_0 sg13g2_buf_4} $source_x $source_y
            }
            foreach {name master ties} $group_cells {
                lappend members $name $master
            }
            lappend members tie_hi sg13g2_tiehi tie_lo_0 sg13g2_tielo
            set worst [place_cells spare_g$index $members $target_x $target_y]
            lappend group_report [format "spare_g%d %s %.2f %.2f %.2f %s" $index $origin \
                [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] [expr {$worst / 1000.0}] $branch]
        }
        proc branch_centre {net} {
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [centre [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        dict for {name net} $branches {
            lassign [branch_centre $net] x y
            place_group branch $name $x $y
        }

        # Depth of each net of the free-running tree, in buffers from the clock port
        set depth [dict create]
        set queue [list [list [[$block findBTerm clk] getNet] 0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net level
            set queue [lrange $queue 1 end]
            dict set depth [$net getName] $level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm X]
                    if {$output eq "NULL"} {
                        set output [find_iterm $inst Y]
                    }
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
        # A tree may have branches at more than one depth; each flop group sits as deep as
        # the flops on its own branch
        set branch_depths [lsort -unique [lmap name [dict keys $branches] {dict get $depth $name}]]
        puts "Spares: branches at depth [join $branch_depths { and }]"

        # Nets of the free-running tree that drive clock gates one buffer above a branch
        # depth. A flop group that hangs on one of them does so through two buffers in
        # series, the first beside that net's loads, so that its flops sit as deep as the
        # flops on the branches of that depth.
        foreach inst $cells {
            if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
            set net [[find_iterm $inst CLK] getNet]
            if {![dict exists $depth [$net getName]] || ([dict get $depth [$net getName]] + 1) ni $branch_depths} continue
            if {[free_running $net] && [sink_count $net] < $max_fanout && ![weak_driver $net]} {
                dict set gate_nets [$net getName] $net
                dict set room [$net getName] [expr {$max_fanout - [sink_count $net]}]
            }
        }

        # Add a flop group at the farthest cell from a spare flop until every cell is
        # within the flop bound, on the nearest branch or net that drives clock gates
        # with room
        set sources [dict merge $branches $gate_nets]
        set added 0
        while {1} {
            lassign [farthest_cell sg13g2_sdfrbpq_1] reach x y name
            puts [format "Spares: farthest cell from a spare flop %s, %.1f um" $name [expr {$reach / 1000.0}]]
            if {$reach <= $flop_bound} break
            set best ""
            dict for {branch net} $sources {
                if {[dict get $room $branch] < 1} continue
                lassign [branch_centre $net] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $branch]
                }
            }
            if {$best eq ""} {
                error "Spares: no clock net with room for a flop group near $name"
            }

            # Aim the group as far toward that net as the bound allows, less 30 um for
            # the group's spread, to keep its clock wire short
            lassign $best distance branch
            lassign [branch_centre [dict get $sources $branch]] bx by
            set reach [expr {$flop_bound - 30000}]
            if {$distance > $reach} {
                set share [expr {double($reach) / $distance}]
                set x [expr {round($x + ($bx - $x) * $share)}]
                set y [expr {round($y + ($by - $y) * $share)}]
            } else {
                set x $bx
                set y $by
            }
            place_group cover $branch $x $y
            incr added
            if {$added > 20} {
                error "Spares: flop groups do not converge"
            }
        }
        puts "Spares: $group_count flop groups ($added added to cover), $removed_fill fill cells taken out"
        set handle [open $spare_dir/clusters.txt w]
        puts $handle [join [concat $cluster_report $group_report] "\n"]
        close $handle

        # Put fill back around the spares and join the supplies
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        save_step spare_1_place
    }

    connect {
        open_step $::env(SPARE_DIR)/spare_1_place.odb

        # Tie each cluster's inputs, at most the fanout limit on each tie
        set tie_nets 0
        foreach inst [spare_insts] {
            if {![regexp {^spare_(g?\d+)_(.*)$} [$inst getName] - index name]} continue
            if {[string match tie_* $name]} continue
            foreach {cell master ties} [concat $cluster_cells $unit_cells $group_cells] {
                if {$cell ne $name} continue
                foreach {pin value} $ties {
                    lappend ties_of($index,$value) [find_iterm $inst $pin]
                }
            }
        }
        foreach key [lsort [array names ties_of]] {
            lassign [split $key ,] index value

            # Each input goes to the nearest tie of its value that has room
            set ties {}
            foreach name [expr {$value eq "hi" ? {tie_hi} : {tie_lo_0 tie_lo_1}}] {
                set tie [$block findInst spare_${index}_$name]
                if {$tie eq "NULL"} continue
                set net [odb::dbNet_create $block spare_${index}_${name}_net]
                [find_iterm $tie [expr {$value eq "hi" ? "L_HI" : "L_LO"}]] connect $net
                lappend ties [list $tie $net]
                incr tie_nets
            }
            foreach iterm $ties_of($key) {
                lassign [centre [$iterm getInst]] x y
                set best ""
                foreach pair $ties {
                    lassign $pair tie net
                    if {[sink_count $net] >= $max_fanout} continue
                    lassign [centre $tie] tx ty
                    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $net]
                    }
                }
                if {$best eq ""} {
                    error "Spares: no tie with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
                $iterm connect [lindex $best 1]
            }
        }
        foreach inst [spare_insts] {
            if {![string match *_tie_* [$inst getName]]} continue
            set output [find_iterm $inst [expr {[string match *_tie_hi [$inst getName]] ? "L_HI" : "L_LO"}]]
            if {[$output getNet] eq "NULL" || [sink_count [$output getNet]] == 0} {
                error "Spares: [$inst getName] ties no input"
            }
        }
        puts "Spares: $tie_nets tie nets"

        # Hang each flop group's clock buffer on its branch and clock the group's flops from it
        set handle [open $spare_dir/clusters.txt]
        set spare_flops {}
        foreach line [split [string trim [read $handle]] "\n"] {
            lassign $line prefix origin x y spread branch
            if {$branch eq ""} continue
            set buffer [$block findInst ${prefix}_clock]
            set parent [$block findNet $branch]
            if {$buffer eq "NULL" || $parent eq "NULL"} {
                error "Spares: no clock buffer or branch for $prefix"
            }
            if {[sink_count $parent] >= $max_fanout} {
                error "Spares: branch $branch has no room for $prefix"
            }
            set first [$block findInst ${prefix}_clock_0]
            if {$first ne "NULL"} {
                [find_iterm $first A] connect $parent
                set middle [odb::dbNet_create $block ${prefix}_clock_0_net]
                $middle setSigType CLOCK
                [find_iterm $first X] connect $middle
                [find_iterm $buffer A] connect $middle
            } else {
                [find_iterm $buffer A] connect $parent
            }
            set leaf [odb::dbNet_create $block ${prefix}_clock_net]
            $leaf setSigType CLOCK
            [find_iterm $buffer X] connect $leaf
            foreach name {flop_0 flop_1} {
                set flop [$block findInst ${prefix}_$name]
                [find_iterm $flop CLK] connect $leaf
                lappend spare_flops $flop
            }
            note_touched [list $parent]
            puts [format "  %-12s clock buffer on %-20s %2d sinks now" $prefix $branch [sink_count $parent]]
        }
        close $handle
        puts "Spares: [llength $spare_flops] spare flops clocked"

        # Trace every chain from its scan input to its scan output, which no spare joins
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            set flops [trace_chain $chain]
            foreach flop $flops {
                if {[is_spare $flop]} {
                    error "Spares: [$flop getName] is on chain $chain"
                }
            }
            puts [format "  chain %d: %5d flops, %s to %s" $chain [llength $flops] \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        }
        global_connect
        save_step spare_2_connect
    }

    route {
        open_step $spare_dir/spare_2_connect.odb

        # Signatures of every routed net of the start layout
        set handle [open $spare_dir/start_wires.txt w]
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            puts $handle [list [$net getName] [wire_signature $net]]
        }
        close $handle

        # Take the wires off the touched nets and route them with the spares' new nets
        set touched [dict create]
        set handle [open $spare_dir/touched_nets.txt]
        foreach name [split [string trim [read $handle]] "\n"] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set touched $name $net
            }
        }
        close $handle
        foreach inst [spare_insts] {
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
        puts "Spares: [dict size $touched] nets routed"
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $spare_dir/spare_3_route_drc.rpt -verbose 1
        puts "Spares: router violations [count_violations $spare_dir/spare_3_route_drc.rpt], antenna faults [check_antennas]"

        # Route again each net whose wiring the check still faults, such as a ring
        set previous {}
        for {set round 1} {[set faults [mend_wiring]] > 0} {incr round} {
            if {$round > 3} {
                error "Spares: $faults wiring faults after three rounds"
            }
            # The faulted nets go again with every net of the cells that they join, so
            # that the router meets them in another order: a tie net of a cluster routed
            # alone again came back with the same ring
            set faulted [wiring_fault_nets]

            # Nets that fault again as they did in the round before are routed from
            # Metal2 up, reaching their pins by vias: a flop group's tie net came back with
            # the same ring on Metal1 in every round, and a flop group has no second tie
            # of a value to take its inputs
            set bottom_layer [expr {$faulted eq $previous ? "Metal2" : "Metal1"}]
            set previous $faulted

            # A tie net of a cluster that faults gives the inputs of its cell with the
            # most pins on it to the cluster's other tie of that value, where one has room
            foreach name $faulted {
                if {![regexp {^spare_(g?\d+)_tie_lo_([01])_net$} $name - index which]} continue
                set other [$block findNet spare_${index}_tie_lo_[expr {1 - $which}]_net]
                if {$other eq "NULL"} continue
                set pins [dict create]
                foreach iterm [[$block findNet $name] getITerms] {
                    if {[$iterm isInputSignal]} {
                        dict lappend pins [[$iterm getInst] getName] $iterm
                    }
                }
                set most ""
                dict for {cell iterms} $pins {
                    if {$most eq "" || [llength $iterms] > [llength [dict get $pins $most]]} {
                        set most $cell
                    }
                }
                if {$most eq "" || [sink_count $other] + [llength [dict get $pins $most]] > $max_fanout} continue
                foreach iterm [dict get $pins $most] {
                    $iterm disconnect
                    $iterm connect $other
                }
                puts "Spares: inputs of $most moved from $name to [$other getName]"
                lappend faulted [$other getName]
            }
            foreach name $faulted {
                foreach iterm [[$block findNet $name] getITerms] {
                    foreach other [[$iterm getInst] getITerms] {
                        set net [$other getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            lappend faulted [$net getName]
                        }
                    }
                }
            }
            set faulted [lsort -unique $faulted]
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
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer Metal5 \
                -output_drc $spare_dir/spare_3_route_drc.rpt -verbose 1
            puts "Spares: round $round, [llength $faulted] faulted nets routed again from $bottom_layer up: $faulted, router violations [count_violations $spare_dir/spare_3_route_drc.rpt]"
        }
        puts "Spares: wiring faults 0"

        # Nets whose wires the router changed beyond the routed ones
        set changed [changed_nets]
        set others 0
        foreach name $changed {
            if {![dict exists $touched $name]} {
                incr others
            }
        }
        puts "Spares: [llength $changed] nets differ from the start layout, $others of them not routed by the step"
        save_step spare_3_route
    }

    timing {
        open_step $spare_dir/spare_3_route.odb
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        extract_parasitics -ext_model_file $rules
        write_spef $spare_dir/spare_3_route.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $spare_dir/spare_3_route.spef
        }

        # Clock arrival of the function flops at the slow corner
        set arrivals {}
        foreach inst [function_cells] {
            if {[is_scan_flop $inst]} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max]
            }
        }
        set arrivals [lsort -real $arrivals]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        puts [format "Spares: function flops' clock at the slow corner %.3f to %.3f ns, median %.3f ns" \
            [lindex $arrivals 0] [lindex $arrivals end] $median]

        # Balance each flop group whose clock lies outside the function flops' range: of
        # the sizes of its clock buffers, keep those that bring its flops' clock nearest
        # the median. The last buffer may also be a delay cell.
        set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        set last_sizes [concat $sizes sg13g2_dlygate4sd1_1]
        set choices [dict create]
        set handle [open $spare_dir/clusters.txt]
        foreach line [split [string trim [read $handle]] "\n"] {
            lassign $line prefix origin x y spread branch
            if {$branch eq ""} continue
            set buffers [list [$block findInst ${prefix}_clock]]
            set first [$block findInst ${prefix}_clock_0]
            if {$first ne "NULL"} {
                lappend buffers $first
            }
            set pin [get_pins ${prefix}_flop_0/CLK]
            set start [get_property $pin arrival_max]
            if {$start >= [lindex $arrivals 0] && $start <= [lindex $arrivals end]} {
                puts [format "  %-10s clock %.3f ns, kept" $prefix $start]
                continue
            }
            set original [lmap buffer $buffers {[$buffer getMaster] getName}]
            set combinations [lmap size $last_sizes {list $size}]
            if {[llength $buffers] == 2} {
                set combinations {}
                foreach last $last_sizes {
                    foreach size $sizes {
                        lappend combinations [list $last $size]
                    }
                }
            }
            set best ""
            foreach combination $combinations {
                foreach buffer $buffers master $combination {
                    $buffer swapMaster [[ord::get_db] findMaster $master]
                }
                set arrival [get_property $pin arrival_max]
                if {$best eq "" || abs($arrival - $median) < [lindex $best 0]} {
                    set best [list [expr {abs($arrival - $median)}] $combination $arrival]
                }
            }
            foreach buffer $buffers master $original {
                $buffer swapMaster [[ord::get_db] findMaster $master]
            }
            lassign $best - combination arrival
            if {$combination ne $original} {
                dict set choices $prefix [list $buffers $combination]
            }
            puts [format "  %-10s clock %.3f ns, with %s %.3f ns" $prefix $start [join $combination " and "] $arrival]
        }
        close $handle
        if {[dict size $choices]} {
            remove_fillers
            global_route -start_incremental
            set changed {}
            dict for {prefix choice} $choices {
                lassign $choice buffers combination
                foreach buffer $buffers master $combination {
                    $buffer swapMaster [[ord::get_db] findMaster $master]
                    lappend changed $buffer
                }
            }
            legalize_and_route $changed $spare_dir/spare_4_balance_drc.rpt
            extract_parasitics -ext_model_file $rules
            write_spef $spare_dir/spare_4_timing.spef
            foreach corner {slow fast} {
                read_spef -corner $corner $spare_dir/spare_4_timing.spef
            }
        }
        puts "Spares: [dict size $choices] flop groups' clock buffers resized"

        # The new loads on the tree move the clock at some function registers. Pad each end
        # that then misses the hold margin at the fast corner with a delay cell.
        set hold_margin [expr {[info exists ::env(SPARE_HOLD_MARGIN)] ? $::env(SPARE_HOLD_MARGIN) : 0.05}]
        set ends {}
        foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            lappend ends [get_property $path endpoint]
            puts [format "  hold %7.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        puts "Spares: [llength $ends] ends under the hold margin of $hold_margin ns"
        if {[llength $ends]} {
            remove_fillers
            global_route -start_incremental
            set padded 0
            foreach pin $ends {
                insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
                    -buffer_name hold_spares_$padded -net_name hold_spares_net_$padded
                incr padded
            }
            set changed {}
            foreach inst [$block getInsts] {
                if {[string match hold_spares_* [$inst getName]]} {
                    lappend changed $inst
                }
            }
            legalize_and_route $changed $spare_dir/spare_4_repair_drc.rpt
            extract_parasitics -ext_model_file $rules
            write_spef $spare_dir/spare_4_timing.spef
            foreach corner {slow fast} {
                read_spef -corner $corner $spare_dir/spare_4_timing.spef
            }
        }

        # Spare flops' clock after the balance
        set spread {}
        foreach inst [spare_insts] {
            if {[is_scan_flop $inst]} {
                lappend spread [get_property [get_pins [$inst getName]/CLK] arrival_max]
            }
        }
        set spread [lsort -real $spread]
        puts [format "Spares: spare flops' clock at the slow corner %.3f to %.3f ns" [lindex $spread 0] [lindex $spread end]]

        # Spread and slew of the function flops' clock with the spares' load. A grade may
        # bound both, since a group's buffer and wire on a weak branch delay every function
        # flop on it.
        set arrivals {}
        set slews {}
        foreach inst [function_cells] {
            if {[is_scan_flop $inst]} {
                set pin [get_pins [$inst getName]/CLK]
                lappend arrivals [get_property $pin arrival_max]
                lappend slews [get_property $pin slew_max]
            }
        }
        set arrivals [lsort -real $arrivals]
        set clock_spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        set clock_slew [lindex [lsort -real $slews] end]
        puts [format "Spares: function flops' clock spread %.3f ns, largest clock slew %.3f ns, slow corner" \
            $clock_spread $clock_slew]
        foreach {name value} [list SPARE_CLOCK_SPREAD_LIMIT $clock_spread SPARE_CLOCK_SLEW_LIMIT $clock_slew] {
            if {[info exists ::env($name)] && $value > $::env($name)} {
                error [format "Spares: %.3f ns is over the limit %s of %s ns" $value $name $::env($name)]
            }
        }
        puts "Spares: [llength [changed_nets]] nets differ from the start layout"
        puts "Spares"
        write_stage_report $spare_dir/spare_4_timing.rpt "Crete-SLL spare cells, extracted parasitics"
        save_step spare_4_timing
    }

    final {
        open_step $spare_dir/spare_4_timing.odb
        set final_dir $spare_dir/final
        file mkdir $final_dir
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_db $final_dir/crete_sll.odb
        write_def $final_dir/crete_sll.def
        write_verilog $final_dir/crete_sll.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
        extract_parasitics -ext_model_file $rules
        write_spef $final_dir/crete_sll.spef
    }

    default {
        error "Spares: unknown step $step"
    }
}
