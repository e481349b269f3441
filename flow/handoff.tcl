# Crete-SLL hand-off views

source [file dirname [info script]]/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Read the technology, cells and macros
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Read the timing of this corner alone. With several corners loaded, every view gets
# the slow corner's clock-to-output. The kit's fast SRAM views are at -55 C.
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $handoff_dir/$design.odb

# Take sign-off's parasitics of this corner where they belong to this layout, else
# extract them with the kit's rules. The constraint sessions reuse the corner's file.
set spef $handoff_dir/${design}_$corner.spef
if {![info exists ::env(HANDOFF_MODE)]} {
    set signoff_spef $::env(SIGNOFF_SPEF_DIR)/$corner.spef
    if {[file exists $signoff_spef] && [file mtime $signoff_spef] >= [file mtime $handoff_dir/$design.odb]} {
        exec cp $signoff_spef $spef
        puts "Parasitics: sign-off's extraction $signoff_spef"
    } else {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        write_spef $spef
        puts "Parasitics: own extraction with the kit's rules, nominal wires"
    }
}
read_spef $spef

# Check that every driver with a load has parasitics. Dangling outputs (unused SRAM
# read ports, a reserved input bit) have no wire and are left out of the file.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set dangling 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set terminals 0
    if {[llength $net]} {
        set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$terminals > 1} {
        lappend missing $name
    } else {
        incr dangling
    }
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    error "$partial drivers are partially annotated by $spef"
}
if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics in $spef, first [lindex $missing 0]"
}
puts "Parasitics: every loaded net annotated, $dangling dangling drivers without wire"

set ::clock_tree_built 1
if {![info exists ::env(HANDOFF_MODE)]} {

    # Time the view without the port drivers, which write_timing_model would count into
    # every arc, and report the corner's slack in mode func
    read_sdc $handoff_dir/${design}_views.sdc
    puts [format "Corner %s, mode func without port drivers: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max] [worst_slack -min]]

    # Free scan_en, so that its checks at the clock gates and scan flops enter the view
    unset_case_analysis [get_ports scan_en]
    write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
    puts "Timing view: $handoff_dir/${design}_$corner.lib"

} else {

    # Write the block's constraints of one mode as resolved on this layout, so that
    # they name the reference pin of the port budgets and need no other file
    set mode $::env(HANDOFF_MODE)
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc_file
    set sdc_out [expr {$mode eq "func" ? "$handoff_dir/$design.sdc" : "$handoff_dir/${design}_$mode.sdc"}]
    write_sdc $sdc_out
    puts "Constraints, mode $mode: $sdc_out"

    # Write the abstract once, with the functional constraints
    if {$mode eq "func"} {
        set lef_file $handoff_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $lef_file

        # Open TopMetal1 to the chip again. Its only shapes are the supply straps,
        # which stand in the abstract as the VDD and VSS pins.
        set handle [open $lef_file]
        set lines [split [read $handle] \n]
        close $handle
        set kept {}
        set in_obstruction 0
        set skipping 0
        foreach line $lines {
            regexp {^\s*(\S*)\s*(\S*)} $line -> word argument
            if {$word eq "OBS"} {
                set in_obstruction 1
            } elseif {$in_obstruction && $word eq "END"} {
                set in_obstruction 0
                set skipping 0
            } elseif {$in_obstruction && $word eq "LAYER"} {
                set skipping [expr {$argument eq "TopMetal1"}]
            }
            if {!$skipping} {
                lappend kept $line
            }
        }
        set handle [open $lef_file w]
        puts -nonewline $handle [join $kept \n]
        close $handle
        puts "Abstract: $lef_file"
    }
}
