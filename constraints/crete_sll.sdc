# Crete-SLL constraints

# Select the mode (func or shift)
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "unknown mode $mode: use func or shift"
}

# Speed grade: the 8.5 ns grade unless a grade's own constraints name another before
# they read this file. Each grade gives the period in mode func and the budgets outside
# the block of the event stream, the result stream and the reset (specification, section
# Speed grades).
if {![info exists ::crete_grade]} {
    set ::crete_grade 8p5
}
set grades {
    8p5 {period 8.5 event 3.4 result 3.8 reset 4.25}
    7p7 {period 7.7 event 3.08 result 3.44 reset 3.85}
}
if {![dict exists $grades $::crete_grade]} {
    error "unknown speed grade $::crete_grade: use [join [dict keys $grades] { or }]"
}
set grade [dict get $grades $::crete_grade]

# Clock clk
set period [expr {$mode eq "shift" ? 50.0 : [dict get $grade period]}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive inputs and load outputs
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Hold scan_en low in func, where the scan chains only capture. In shift it is timed
# as an input instead, so that its buffer tree is checked.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Shift every port at 40% of the shift period, scan_en included
proc set_port_budget {direction func_budget ports} {
    upvar outside outside mode mode period period
    set budget [expr {$mode eq "shift" ? 0.4 * $period : $func_budget}]
    set_${direction}_delay {*}$outside -max $budget $ports
    set_${direction}_delay {*}$outside -min 0.0 $ports
}

# Event stream
set_port_budget input [dict get $grade event] [get_ports {evt_valid evt_data[*]}]
set_port_budget output [dict get $grade event] [get_ports evt_ready]

# Result stream
set_port_budget input [dict get $grade result] [get_ports res_ready]
set_port_budget output [dict get $grade result] [get_ports {res_valid res_data[*] res_last}]

# Synchronous reset
set_port_budget input [dict get $grade reset] [get_ports rst_n]

# Scan and SRAM test ports
set_port_budget input [expr {0.4 * $period}] [get_ports {scan_en scan_in[*] bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_slice[*]}]
set_port_budget output [expr {0.4 * $period}] [get_ports {scan_out[*] bist_dout[*]}]
