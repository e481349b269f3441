# Place-and-route hooks

# The layout scripts call these procs where the place-and-route tool offers more
# than OpenROAD's commands. Each takes plain values, so another tool's hook file
# can stand in for this one.

# Bound the clock tree's skew, so that the tree builder spends none on timing
proc clock_tree_skew_options {max_skew} {
    list -max_skew $max_skew
}

# Keep the port buffers through later repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Estimate wires from the extraction rules rather than from the layers' values
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}

# Open the rings of wire that the router left, and return the faults that remain
proc mend_wiring {} {
    set faults [check_wiring]
    if {$faults > 0} {
        finish_route
        set faults [check_wiring]
    }
    return $faults
}

# Repair setup misses with changes to few cells
proc repair_setup_misses {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Repair hold misses alone, without padding ends that meet the margin
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Names of the nets that the wiring check still faults, from its full listing
proc wiring_fault_nets {} {
    tee -variable listing -quiet {check_wiring -verbose}
    set nets {}
    foreach line [split $listing "\n"] {
        if {[llength $line] >= 2 && [[ord::get_db_block] findNet [lindex $line 1]] ne "NULL"} {
            lappend nets [lindex $line 1]
        }
    }
    return [lsort -unique $nets]
}
