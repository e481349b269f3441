# Crete-SLL clock tree by corner

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters $::env(SRAM_MASTERS)
set sram_corner [string map {m40C m55C} $corner]

# Read one corner: cells, SRAMs, netlist, sign-off's parasitics and the mode's constraints
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $::env(NETLIST)
link_design crete_sll
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Count the tree's cells and gates
set buffers 0
set gates 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match sg13g2_slgcp_* $master]} {
        incr gates
    } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
        incr buffers
    }
}

# Read the arrival at every clock pin, flops and SRAMs apart
array set low {flop 1e9 sram 1e9}
array set high {flop -1e9 sram -1e9}
array set sum {flop 0.0 sram 0.0}
array set count {flop 0 sram 0}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        puts "FAIL  no arrival at [get_full_name $pin]"
        exit 1
    }
    set kind [expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
    set low($kind) [expr {min($low($kind), $arrival)}]
    set high($kind) [expr {max($high($kind), $arrival)}]
    set sum($kind) [expr {$sum($kind) + $arrival}]
    incr count($kind)
}
if {$count(flop) == 0 || $count(sram) == 0} {
    puts "FAIL  no flop or SRAM clock pins found"
    exit 1
}

# Report
puts [format "corner %s: %d tree buffers and inverters, %d clock gates" $corner $buffers $gates]
foreach kind {flop sram} {
    puts [format "  %-5s %5d pins, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" $kind $count($kind) \
        $low($kind) $high($kind) [expr {$sum($kind) / $count($kind)}] [expr {$high($kind) - $low($kind)}]]
}
set all_low [expr {min($low(flop), $low(sram))}]
set all_high [expr {max($high(flop), $high(sram))}]
puts [format "  all   insertion %.3f to %.3f ns, skew %.3f" $all_low $all_high [expr {$all_high - $all_low}]]
