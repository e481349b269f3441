# Crete-SLL hand-off constraint check

source [file dirname [info script]]/../flow/settings.tcl
set sdc $::env(CHECK_SDC)

# Link the netlist on the slow corner's cells
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design $design

# Read the constraints and list what they leave open
with_output_to_variable messages [list read_sdc $sdc]
with_output_to_variable findings { check_setup -verbose }
set warnings [regexp -all -line {^Warning} $messages]
set clock [lindex [get_clocks -quiet *] 0]
set period [expr {$clock eq "" ? "none" : [get_property $clock period]}]
set ok [expr {$warnings == 0 && [string trim $findings] eq "" && $clock ne ""}]
puts [format "%s  constraints: %s, clock period %s ns, %d warnings, check_setup %s" \
    [expr {$ok ? "PASS" : "FAIL"}] [file tail $sdc] $period $warnings \
    [expr {[string trim $findings] eq "" ? "clean" : [lindex [split [string trim $findings] \n] 0]}]]
if {!$ok} {
    puts $messages
    exit 1
}
