# Crete-SLL placement report

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

set report_mode $::env(SIGNOFF_MODE)
read_db $flow_dir/3_place.odb
read_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
set report_file $flow_dir/3_place_$report_mode.rpt
set report [open $report_file w]

proc section {title} {
    upvar report report
    puts $report "\n== $title\n"
}

proc capture {args} {
    upvar report report
    with_output_to_variable text $args
    puts $report $text
}

# Summarize setup and hold at both corners
section "Slack at the slow and fast corners, mode $report_mode, ideal clocks"
puts $report [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
    set line [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $report $line
    puts $line
}

# Report the worst paths
section "Worst setup paths, slow corner"
capture report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
section "Worst hold paths, fast corner"
capture report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3
section "Worst hold paths, slow corner"
capture report_checks -corner slow -path_delay min -group_path_count 5 -format end -digits 3

# Count the hold misses by endpoint: SRAM pins or flops
foreach corner {slow fast} {
    with_output_to_variable text {
        report_checks -corner $corner -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/(\S+) \((\S+)\).*VIOLATED} $line -> inst pin master]} {
            set kind [expr {$master in $sram_masters ? "$master $pin" : "flops and other cells"}]
            regsub {\[\d+\]$} $kind {[*]} kind
            dict incr misses $kind
        }
    }
    section "Hold misses by endpoint, $corner corner"
    dict for {kind count} $misses {
        puts $report [format "%6d  %s" $count $kind]
    }
}

# Report the named paths of the functional mode
proc registers_of {pins} {
    set cells {}
    foreach cell [get_fanin -to $pins -startpoints_only -only_cells -flat] {
        if {[get_property $cell is_sequential]} {
            lappend cells $cell
        }
    }
    return $cells
}
proc require {what objects} {
    if {![llength $objects]} {
        error "no $what found: the named path report cannot run"
    }
    return $objects
}
if {$report_mode eq "func"} {
    set banks {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $bank_master} { lappend banks [$inst getName] }
        if {$master in $sram_masters} { lappend srams [$inst getName] }
    }

    section "Accumulate loop: bank update register back to itself, slow corner"
    foreach bank [lsort -dictionary $banks] {
        set update [require "update registers of $bank" \
            [registers_of [get_pins [list $bank/B_DIN* $bank/B_ADDR* $bank/B_BM*]]]]
        puts $report "$bank: [llength $update] update register bits"
        capture report_checks -corner slow -path_delay max -from $update -to $update -digits 3
    }

    section "SRAM read data into its registers, slow corner"
    foreach sram [lsort -dictionary $srams] {
        capture report_checks -corner slow -path_delay max -from [require "read data of $sram" [get_pins $sram/*_DOUT*]] -digits 3
    }

    section "CORDIC, slow corner"
    set cordic [require "CORDIC cells" [get_cells -quiet *cordic*]]
    capture report_checks -corner slow -path_delay max -to $cordic -group_path_count 3 -format end -digits 3
    capture report_checks -corner slow -path_delay max -to $cordic -digits 3
}

# Check the constraints, the electrical limits and the placement
section "Unconstrained endpoints, loops and clocks"
with_output_to_variable text { check_setup -verbose }
puts $report [expr {[string trim $text] eq "" ? "none" : $text}]
section "Slew, capacitance and fanout"
capture report_check_types -max_slew -max_capacitance -max_fanout -violators
section "Area"
capture report_design_area
capture report_cell_usage

# Estimate the static drop of each rail at the power of the func mode, fed by bumps above the grid
if {$report_mode eq "func"} {
    section "Power and static drop, slow corner"
    capture report_power -corner slow
    foreach net {VDD VSS} {
        capture analyze_power_grid -net $net -corner slow
    }
}

# Estimate congestion by a global route that is not kept
if {$report_mode eq "func"} {
    section "Congestion by global route"
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    capture global_route -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $flow_dir/3_place_congestion.rpt
}

close $report
puts "Wrote $report_file"
