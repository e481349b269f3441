# Crete-SLL timing view check

set view $::env(TIMING_VIEW)
set pin_order_file $::env(PIN_ORDER)
set failures 0

proc result {ok name detail} {
    upvar failures failures
    puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# Read the view and find its one cell
if {[catch { read_liberty $view } message]} {
    puts "FAIL  read: $message"
    exit 1
}
set cells [get_lib_cells -quiet */crete_sll]
if {[llength $cells] != 1} {
    puts "FAIL  read: $view holds [llength $cells] cells named crete_sll"
    exit 1
}
set cell [lindex $cells 0]
result 1 "read" "[get_name [lindex [get_libs *] 0]] from [file tail $view]"

# Collect the ports that some arc or check names, and count the arcs by role
set timed {}
set roles {}
foreach arcs [$cell timing_arc_sets] {
    foreach port [list [$arcs from] [$arcs to]] {
        if {$port ne "NULL"} {
            dict set timed [$port name] 1
        }
    }
    dict incr roles [$arcs role]
}

# Compare the cell's ports with the pin order, and find ports without an arc or check
set handle [open $pin_order_file]
set ordered {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(north|south|east|west)\s+(\S+)} $line -> edge name]} {
        lappend ordered $name
    }
}
close $handle
set ports {}
foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {[$port is_bus] || [$port is_pwr_gnd]} continue
    lappend ports $name
}
set unknown [lmap name $ports { expr {$name in $ordered ? [continue] : $name} }]
set absent [lmap name $ordered { expr {$name in $ports ? [continue] : $name} }]
result [expr {![llength $unknown] && ![llength $absent]}] "ports" \
    "[llength $ports] ports, [llength $absent] of the pin order missing, [llength $unknown] not in it"
set untimed [lmap name $ports { expr {[dict exists $timed $name] ? [continue] : $name} }]

# Let a port go without an arc only where the netlist connects it to nothing
set unconnected {}
if {[llength $untimed]} {
    source [file dirname [info script]]/../flow/settings.tcl
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach master $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
    read_verilog $::env(NETLIST)
    link_design $design
    foreach name $untimed {
        set net [get_nets -quiet $name]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
            lappend unconnected $name
        }
    }
}
set untimed [lmap name $untimed { expr {$name in $unconnected ? [continue] : $name} }]
result [expr {![llength $untimed]}] "arcs" \
    [expr {[llength $untimed] ? "[llength $untimed] connected ports without an arc or check, first [lindex $untimed 0]" \
        : "every connected port timed ([llength $unconnected] unconnected: [join $unconnected {, }]);\
            [join [lmap {role count} $roles { list $count $role }] {, }]"}]

if {$failures} {
    puts "Timing view check: $failures failed"
    exit 1
}
puts "Timing view check: all passed"
