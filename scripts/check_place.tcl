# Crete-SLL placement and constraint check

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/libraries.tcl

set check_mode $::env(SIGNOFF_MODE)
set report_dir $::env(REPORT_DIR)
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
    upvar failures failures
    puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# Read the constraints of this mode; objects they name that don't exist are warned of in the log
set ::SIGNOFF_MODE $check_mode
read_sdc $sdc_file
puts "Constraints of mode $check_mode read from $sdc_file"

# Check for unconstrained endpoints, missing port delays, unclocked registers and loops
set setup_report $report_dir/check_place_setup_$check_mode.rpt
check_setup -verbose > $setup_report
set report_file [open $setup_report]
set findings [string trim [read $report_file]]
close $report_file
result [expr {$findings eq ""}] "constraints cover every endpoint, mode $check_mode" \
    [expr {$findings eq "" ? "check_setup finds nothing" : "see $setup_report: [lindex [split $findings \n] 0]"}]

# Check the layout once, with the first mode
if {$check_mode eq "func"} {

    # Check that every cell is placed legally
    set placement_report $report_dir/check_place_placement.rpt
    set placement_error [catch { check_placement -verbose -report_file_name $placement_report } message]
    result [expr {!$placement_error}] "legal placement" \
        [expr {$placement_error ? "$message (see $placement_report)" : "check_placement finds nothing"}]

    # Check each macro: placed and fixed, inside the core, on the manufacturing grid, overlapping no other
    set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    if {$grid <= 0} { set grid 1 }
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    result [expr {[llength $macros] == 6}] "macro count" "[llength $macros] found, 6 expected"
    foreach inst $macros {
        set box [$inst getBBox]
        set problems {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "status [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "origin off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "overlaps [$other getName]"
            }
        }
        result [expr {![llength $problems]}] "macro [$inst getName]" \
            [expr {[llength $problems] ? [join $problems ", "] : [format "%s at %.3f %.3f, %s" \
                [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]}]
    }

    # Check that every supply pin of every instance is on a supply net of its kind
    set supply_pins 0
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    result [expr {$supply_pins > 0 && ![llength $unconnected]}] "supply pins connected" \
        [expr {[llength $unconnected] ? "[llength $unconnected] of $supply_pins unconnected, such as [lrange $unconnected 0 4]" \
            : "$supply_pins pins on VDD and VSS"}]
}

if {$failures} {
    error "$failures placement or constraint checks failed in mode $check_mode"
}
puts "Placement and constraint checks of mode $check_mode passed"
