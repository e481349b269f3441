# Crete-SLL timing with the metal fill

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters $::env(SRAM_MASTERS)
set step $::env(FILL_STEP)
if {$step ni {extract time}} {
    error "FILL_STEP is $step: use extract or time"
}

# Read the final layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$step eq "extract"} {
    # Add each fill rectangle as a shape of VSS. Grounded fill gives every net at least
    # the capacitance that the same fill would give it floating.
    set shapes_file [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
    if {$shapes_file ne ""} {
        set ground [$block findNet VSS]
        if {$ground eq "NULL"} {
            error "no net VSS in $::env(FILL_DEF)"
        }
        if {[$block getDbUnitsPerMicron] != 1000} {
            error "$::env(FILL_DEF) has [$block getDbUnitsPerMicron] units per um, and the fill list is in nm"
        }
        set fill_wire [odb::dbSWire_create $ground ROUTED]
        set die [$block getDieArea]
        set counts {}
        set handle [open $shapes_file]
        while {[gets $handle line] >= 0} {
            if {[string index $line 0] eq "#"} continue
            lassign $line layer_name x1 y1 x2 y2
            if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
                error "$shapes_file: a $layer_name shape at ($x1 $y1) lies outside the die of $::env(FILL_DEF)"
            }
            if {![dict exists $counts $layer_name]} {
                set layer($layer_name) [$tech findLayer $layer_name]
                if {$layer($layer_name) eq "NULL"} {
                    error "$shapes_file: layer $layer_name is not in the technology"
                }
                dict set counts $layer_name 0
            }
            odb::dbSBox_create $fill_wire $layer($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
            dict incr counts $layer_name
        }
        close $handle
        if {![dict size $counts]} {
            error "$shapes_file holds no fill shape"
        }
        dict for {layer_name count} $counts {
            puts [format "fill on VSS: %-10s %7d shapes" $layer_name $count]
        }
    } else {
        puts "fill on VSS: none"
    }

    # Set the cut resistances, which the rules lack, to sign-off's values
    dict for {layer_name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer_name] setResistance $ohms
    }

    # Extract with the kit's nominal rules and sign-off's default settings
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $::env(FILL_SPEF_PREFIX)_nominal.spef
    write_spef $nominal

    # Write each corner's copy. The kit's rules are nominal only, so sign-off scales the
    # capacitance by the spread of the kit's other rule sets: 1.12 at slow, 0.88 at fast.
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
        error "$nominal: no routed net or no *C_UNIT 1 PF line"
    }
    foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
        set handle [open $::env(FILL_SPEF_PREFIX)_$corner.spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $handle
        puts "wrote $::env(FILL_SPEF_PREFIX)_$corner.spef"
    }
    file delete $nominal
    exit 0
}

# Read the libraries that sign-off times with: the flow platform's cell libraries,
# which are an older revision than the kit's, and the kit's SRAM libraries
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Read the corner's parasitics and the constraints of the mode, with the tree built
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, as sign-off does. The port budgets asked for arrivals, and
# the timer keeps each net's reduced model from then on, which a later load misses.
read_spef $::env(FILL_SPEF)

# Write the worst slacks, the mean clock arrival and the count of slew and capacitance
# violations
set report [open $::env(FILL_REPORT) w]
puts $report "# written by scripts/fill_timing.tcl"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "spef $::env(FILL_SPEF)"
puts $report [format "setup_wns %.6f" [worst_slack -max]]
puts $report [format "setup_tns %.6f" [total_negative_slack -max]]
puts $report [format "hold_wns %.6f" [worst_slack -min]]
puts $report [format "hold_tns %.6f" [total_negative_slack -min]]
puts $report [format "clock_arrival %.6f" [mean_clock_arrival clk]]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts "$mode $corner: setup [format %.4f [worst_slack -max]] ns, hold [format %.4f [worst_slack -min]] ns"

# Write the slack of every endpoint, worst path only
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $report [format "endpoint %s %.6f %s" $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $report

# Report the worst paths
set paths [file rootname $::env(FILL_REPORT)]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 > ${paths}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 > ${paths}_hold.rpt
