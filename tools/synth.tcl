# Crete-SLL synthesis

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} {
    set macros $::env(SRAM_MASTERS)
}

set_thread_count 8

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology so wires are estimated from it, not from a wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that synthesis must not choose. Delay cells are left to hold repair,
# three-state cells and latches have no use in this design, and sg13g2_dfrbp_2 is
# excluded by the kit. Clock gates are barred from inference only; the instances
# that the RTL places stay.
set_dont_use {
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_sighold sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units as modules for the per-unit count, optimising across them
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files

# Time the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

synthesize
report_results

# Write the netlist and the counts
write_netlist -flat -paths $out_dir/crete_sll.v
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
report_design_area > $out_dir/design_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt

# Count cells, registers and area per unit, one and two levels down
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $macros} continue
    if {![info exists area_of($master)]} {
        set area_of($master) [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    set path [split [get_full_name $cell] /]
    set units [list total]
    if {[llength $path] > 1} { lappend units [lindex $path 0] } else { lappend units "(top level)" }
    if {[llength $path] > 2} { lappend units [join [lrange $path 0 1] /] }
    foreach unit $units {
        if {![info exists cells($unit)]} {
            set cells($unit) 0
            set registers($unit) 0
            set area($unit) 0.0
        }
        incr cells($unit)
        incr registers($unit) [string match sg13g2_*df* $master]
        set area($unit) [expr {$area($unit) + $area_of($master)}]
    }
}
set report [open $out_dir/unit_counts.rpt w]
puts $report [format "%-48s %8s %9s %12s" unit cells registers "area um2"]
foreach unit [lsort [array names cells]] {
    puts $report [format "%-48s %8d %9d %12.1f" $unit $cells($unit) $registers($unit) $area($unit)]
}
close $report
