# Crete-SLL clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/unloaded_buffers.tcl
source [file dirname [info script]]/report.tcl
source $::env(PNR_HOOKS)

read_db $flow_dir/3_place.odb
read_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Estimate wires from the kit's extraction rules. The layer values alone read the
# routed paths up to 1 ns too well.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_from_rules $rules
estimate_parasitics -placement

# Move each clock gate to the centre of the clock pins that it drives, so that its
# subtree starts among its registers. The placer left the gates a median 100 um, and
# up to 600 um, from the centre of their registers.
set gates_moved 0
set gate_distance 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "no location for the clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    set box [$inst getBBox]
    set target_x [expr {round($sum_x / $sinks - ([$box xMax] - [$box xMin]) / 2.0)}]
    set target_y [expr {round($sum_y / $sinks - ([$box yMax] - [$box yMin]) / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    set gate_distance [expr {$gate_distance + abs($target_x - $old_x) + abs($target_y - $old_y)}]
    $inst setLocation $target_x $target_y
    incr gates_moved
}
puts [format "Clock gates: %d moved to their registers' centre, %.0f um on average" $gates_moved \
    [expr {$gates_moved ? $gate_distance / $gates_moved / [$block getDbUnitsPerMicron] : 0}]]
detailed_placement
check_placement

# Build one tree from clk. Leaves stay within the kit's fanout limit of 8, and the
# skew bound keeps the builder from spending skew on timing. No buffer distance is
# given: at 160 um it built 23 levels and 3.1 ns of latency, against 7 levels and
# 1.1 ns without one.
set cts_cluster_size 8
set cts_max_skew 0.15
set_cts_config -sink_clustering_size $cts_cluster_size
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[clock_tree_skew_options $cts_max_skew]
report_cts

# Drive the tree from a buffer beside the clk pin. The pin then sees one input and a
# few microns of wire, and the buffer drives the wire to the tree's first level, which
# keeps its non-default rule.
if {$clock_root_buffer ne ""} {
    set clock_port [$block findBTerm clk]
    set port_net [$clock_port getNet]
    set pin_box [$clock_port getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set root_y [expr {[$core_box yMax] / double($dbu) - 4.0}]
    set rule [$port_net getNonDefaultRule]
    set root [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets clk] -location [list $root_x $root_y] \
        -buffer_name clock_root -net_name clock_root]
    set root_inst [$block findInst [get_full_name $root]]
    set root_net [[$root_inst findITerm X] getNet]
    $root_net setSigType CLOCK
    if {$rule ne "NULL"} {
        $root_net setNonDefaultRule $rule
        $port_net setNonDefaultRule NULL
    }
    detailed_placement
    lassign [$root_inst getLocation] placed_x placed_y
    puts [format "Clock root: %s %s at %.2f %.2f um drives %d pins on net %s" [$root_inst getName] $clock_root_buffer \
        [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] [expr {[llength [$root_net getITerms]] - 1}] \
        [$root_net getName]]
}

# Clock the named macros one level early: each clock pin moves from its leaf buffer onto
# that buffer's input net, and a leaf left without loads goes
if {[llength $early_clock_macros] && ![info exists ::env(SRAM_CLOCK_LATE_LIMIT)]} {
    error "early_clock_macros needs SRAM_CLOCK_LATE_LIMIT, which bounds the macros' clocks on both sides"
}
foreach sram_name $early_clock_macros {
    set sram [$block findInst $sram_name]
    if {$sram eq "NULL"} {
        error "early_clock_macros names $sram_name, which is not in the design"
    }
    foreach pin_name {A_CLK A_BIST_CLK} {
        set pin [$sram findITerm $pin_name]
        set leaf_net [$pin getNet]
        set leaf NULL
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
            error "$sram_name/$pin_name is not driven by a clock buffer"
        }
        set parent_net [[$leaf findITerm A] getNet]
        $pin disconnect
        $pin connect $parent_net
        if {[llength [$leaf_net getITerms]] == 1} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
        }
        puts "Early clock: $sram_name/$pin_name moved onto [$parent_net getName]"
    }
}

# Time the tree: port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# Check that the tree clocks each SRAM with its read-data registers. The builder may
# give macros a tree of their own; a pin more than this far from its registers would
# have to be moved onto their branch.
set sram_clock_limit 0.15
foreach offset [sram_clock_offsets] {
    lassign $offset sram pin arrival mean difference
    puts [format "  SRAM clock %s/%s: %.3f ns, registers %.3f ns" $sram $pin $arrival $mean]
    if {$sram in $early_clock_macros} continue
    if {abs($difference) > $sram_clock_limit} {
        error [format "%s/%s is clocked %.3f ns from its read-data registers" $sram $pin $difference]
    }
}

# Where a grade leaves its SRAM reads little room, no macro clock may arrive later than
# its earliest read-data register by more than the grade's limit: at 7.7 ns a bank read
# keeps about 0.17 ns for wire and skew, of which the derates below the shared gate take
# about 0.05 ns
if {[info exists ::env(SRAM_CLOCK_LATE_LIMIT)]} {
    set late_limit $::env(SRAM_CLOCK_LATE_LIMIT)
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set sram [$inst getName]
        foreach port {A B} {
            set dout [get_pins -quiet $sram/${port}_DOUT*]
            if {![llength $dout]} continue
            set arrivals {}
            foreach register [registers_after $dout] {
                lappend arrivals [clock_arrival [get_full_name $register]/CLK]
            }
            if {![llength $arrivals]} continue
            set earliest [lindex [lsort -real $arrivals] 0]
            foreach pin [get_pins -quiet [list $sram/${port}_CLK $sram/${port}_BIST_CLK]] {
                set late [expr {[clock_arrival [get_full_name $pin]] - $earliest}]
                set window [expr {$sram in $early_clock_macros ? "[join $early_clock_window { to }] ns early" : "late limit"}]
                puts [format "  SRAM clock %s/%s: %+.3f ns from its earliest read-data register, %s, %+.3f ns" \
                    $sram [get_property $pin lib_pin_name] $late $window $late_limit]
                if {$late > $late_limit} {
                    error [format "%s/%s is clocked %.3f ns after its earliest read-data register" \
                        $sram [get_property $pin lib_pin_name] $late]
                }
                if {$sram in $early_clock_macros} {
                    lassign $early_clock_window least most
                    if {-$late < $least || -$late > $most} {
                        error [format "%s/%s is clocked %.3f ns before its earliest read-data register, outside %.3f to %.3f ns" \
                            $sram [get_property $pin lib_pin_name] [expr {-$late}] $least $most]
                    }
                }
            }
        }
    }
}

# Put a buffer on every port that switches, and keep it through the repairs
keep_port_buffers
buffer_ports

# Repair slew and load behind the tree, then setup, then hold at both corners.
# Slews are held to 40% of the kit's 2.5 ns limit: weak gates on long wires at
# that limit read 0.65 ns slower at sign-off's maximum RC than in the flow. The
# capacitance margin covers the 12% that sign-off adds to the extracted load, the
# setup margin the rest of the gap, and the hold margin the SRAM inputs, whose
# fast views were seen to need it.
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
global_connect

# Report and save
estimate_parasitics -placement
puts "After repair"
write_stage_report $flow_dir/4_cts.rpt "Crete-SLL after the clock tree and repair, placement parasitics"
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
