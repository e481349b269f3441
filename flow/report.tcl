# Crete-SLL stage report

# Write the timing, clock and area report of the design in memory. The stage
# scripts call it once their parasitics are estimated or extracted.
proc write_stage_report {report_file title} {
    global block bank_master sram_masters
    set report [open $report_file w]
    puts $report "$title"

    # Summarize setup and hold at both corners
    puts $report "\n== Slack at the slow and fast corners\n"
    puts $report [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        set line [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $report $line
        puts "  $line"
    }

    # Report the clock tree
    puts $report "\n== Clock skew and latency\n"
    foreach corner {slow fast} {
        puts $report [captured { report_clock_skew -corner $corner -digits 3 }]
        puts $report [captured { report_clock_latency -corner $corner -digits 3 }]
    }
    puts $report [sram_clock_table]

    # Report the worst paths
    puts $report "\n== Worst setup paths, slow corner\n"
    puts $report [captured {
        report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 }]
    puts $report "\n== Worst hold paths, fast and slow corners\n"
    foreach corner {fast slow} {
        puts $report [captured {
            report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 3 }]
    }

    # Count the hold misses by endpoint
    foreach corner {slow fast} {
        set text [captured {
            report_checks -corner $corner -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end }]
        set misses {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)/(\S+) \((\S+)\).*VIOLATED} $line -> inst pin master]} {
                set kind [expr {$master in $sram_masters ? "$master $pin" : "flops and other cells"}]
                regsub {\[\d+\]$} $kind {[*]} kind
                dict incr misses $kind
            }
        }
        puts $report "\n== Hold misses by endpoint, $corner corner\n"
        if {![dict size $misses]} { puts $report "none" }
        dict for {kind count} $misses {
            puts $report [format "%6d  %s" $count $kind]
        }
    }

    # Report the named paths: accumulate loop, SRAM read data, SRAM input hold
    set banks {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $bank_master} { lappend banks [$inst getName] }
        if {$master in $sram_masters} { lappend srams [$inst getName] }
    }
    puts $report "\n== Accumulate loop: bank update register back to itself, slow corner\n"
    foreach bank [lsort -dictionary $banks] {
        set update [registers_behind [get_pins [list $bank/B_DIN* $bank/B_ADDR* $bank/B_BM*]]]
        set slack [worst_path_slack -from $update -to $update]
        puts $report [format "%-28s %4d update register bits, worst slack %8.3f ns" $bank [llength $update] $slack]
        puts "  accumulate loop $bank: [format %.3f $slack] ns"
    }
    foreach bank [lsort -dictionary $banks] {
        set update [registers_behind [get_pins [list $bank/B_DIN* $bank/B_ADDR* $bank/B_BM*]]]
        puts $report [captured {
            report_checks -corner slow -path_delay max -from $update -to $update -digits 3 }]
    }
    puts $report "\n== SRAM read data into its registers, slow corner\n"
    foreach sram [lsort -dictionary $srams] {
        set slack [worst_path_slack -from [get_pins $sram/*_DOUT*]]
        puts $report [format "%-28s worst slack %8.3f ns" $sram $slack]
        puts "  read data $sram: [format %.3f $slack] ns"
    }
    foreach sram [lsort -dictionary $srams] {
        puts $report [captured {
            report_checks -corner slow -path_delay max -from [get_pins $sram/*_DOUT*] -digits 3 }]
    }
    puts $report "\n== SRAM input hold, both corners\n"
    foreach sram [lsort -dictionary $srams] {
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -corner $corner -path_delay min -to [get_pins $sram/*] -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
            puts $report [format "%-28s %-5s worst hold slack %8s ns" $sram $corner $slack]
        }
    }

    # Check the constraints, the electrical limits and the area
    puts $report "\n== Unconstrained endpoints, loops and clocks\n"
    set text [captured { check_setup -verbose }]
    puts $report [expr {[string trim $text] eq "" ? "none" : $text}]
    puts $report "\n== Slew, capacitance and fanout\n"
    puts $report [captured { report_check_types -max_slew -max_capacitance -max_fanout -violators }]
    puts $report "\n== Area\n"
    puts $report [captured { report_design_area }]
    puts $report [captured { report_cell_usage }]
    set masters {}
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    puts $report "Delay and clock cells by master"
    foreach master [lsort [dict keys $masters]] {
        if {[regexp {dlygate|buf_16|slgcp} $master]} {
            puts $report [format "  %-24s %6d" $master [dict get $masters $master]]
        }
    }
    close $report
    puts "  report: $report_file"
}

# Return what a report command prints
proc captured {body} {
    uplevel 1 [list with_output_to_variable captured_text $body]
    upvar 1 captured_text text
    return $text
}

# Find the registers that drive the given pins
proc registers_behind {pins} {
    set cells {}
    foreach cell [get_fanin -to $pins -startpoints_only -only_cells -flat] {
        if {[get_property $cell is_sequential]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no registers drive [llength $pins] pins: the named path report cannot run"
    }
    return $cells
}

# Find the registers that the given pins drive
proc registers_after {pins} {
    set cells {}
    foreach cell [get_fanout -from $pins -endpoints_only -only_cells -flat] {
        if {[get_property $cell is_sequential]} {
            lappend cells $cell
        }
    }
    return $cells
}

# Return the worst setup slack at the slow corner over the given paths
proc worst_path_slack {args} {
    set path [lindex [find_timing_paths -corner slow -path_delay max {*}$args -group_path_count 1] 0]
    if {$path eq ""} {
        error "no path [join $args]: the named path report cannot run"
    }
    get_property $path slack
}

# Return the latest clock arrival at a register or macro clock pin, slow corner
proc clock_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        return 0.0
    }
    return $arrival
}

# Return each SRAM clock pin with its arrival, the mean arrival of the macro's
# read-data registers and the difference, slow corner
proc sram_clock_offsets {} {
    global block sram_masters
    set offsets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set sram [$inst getName]
        foreach port {A B} {
            set dout [get_pins -quiet $sram/${port}_DOUT*]
            if {![llength $dout]} continue
            set registers [registers_after $dout]
            if {![llength $registers]} continue
            set total 0.0
            foreach register $registers {
                set total [expr {$total + [clock_arrival [get_full_name $register]/CLK]}]
            }
            set mean [expr {$total / [llength $registers]}]
            foreach pin [get_pins -quiet [list $sram/${port}_CLK $sram/${port}_BIST_CLK]] {
                set arrival [clock_arrival [get_full_name $pin]]
                lappend offsets [list $sram [get_property $pin lib_pin_name] $arrival $mean [expr {$arrival - $mean}]]
            }
        }
    }
    if {![llength $offsets]} {
        error "no SRAM clock pin with read-data registers found: the clock comparison cannot run"
    }
    return $offsets
}

# Tabulate the SRAM clock offsets
proc sram_clock_table {} {
    set lines [list "\n== SRAM clock arrivals against their read-data registers, ns\n"]
    lappend lines [format "%-44s %-12s %8s %8s %8s" sram pin macro registers difference]
    foreach offset [sram_clock_offsets] {
        lappend lines [format "%-44s %-12s %8.3f %8.3f %8.3f" {*}$offset]
    }
    join $lines \n
}

# Count the markers in a router violation report
proc count_violations {drc_file} {
    set count 0
    set handle [open $drc_file]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $handle
    return $count
}
