# Crete-SLL abstract check

source [file dirname [info script]]/../flow/settings.tcl
set lef_file $::env(ABSTRACT_LEF)
set def_file $::env(FINAL_DEF)
set failures 0

proc result {ok name detail} {
    upvar failures failures
    puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# Return each pin's shapes as sorted {layer x0 y0 x1 y1} in database units
proc shapes {boxes} {
    lsort [lmap box $boxes {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

# Read the cells, the abstract and the final layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $lef_file
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set abstract [$db findMaster $design]
if {$abstract eq "NULL"} {
    puts "FAIL  abstract: no macro $design in $lef_file"
    exit 1
}

# Check the outline
set die [$block getDieArea]
set size_ok [expr {[$abstract getWidth] == [$die dx] && [$abstract getHeight] == [$die dy]}]
result [expr {$size_ok && [$abstract getType] eq "BLOCK"}] "outline" \
    [format "class %s, %.2f x %.2f um, die %.2f x %.2f um" [$abstract getType] \
        [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]] \
        [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# Compare every pin with the layout's: name, direction, use and every shape
set layout_pins {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [shapes $boxes]]
}
set abstract_pins {}
foreach mterm [$abstract getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes $boxes]]
}
set differences {}
dict for {name pin} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
        lappend differences "$name missing"
    } elseif {[dict get $abstract_pins $name] ne $pin} {
        lappend differences "$name differs"
    }
}
dict for {name pin} $abstract_pins {
    if {![dict exists $layout_pins $name]} {
        lappend differences "$name not in the layout"
    }
}
result [expr {![llength $differences]}] "pins" \
    [expr {[llength $differences] ? "[llength $differences] differ from the DEF, first [lindex $differences 0]" \
        : "[dict size $abstract_pins] pins with the DEF's names, directions and shapes"}]

# Count the signal pins by layer and edge
set signal_layers {}
set edges {}
set ymid [expr {[$die dy] / 2}]
dict for {name pin} $abstract_pins {
    lassign $pin io_type sig_type pin_shapes
    if {$sig_type ni {POWER GROUND}} {
        foreach shape $pin_shapes {
            dict incr signal_layers [lindex $shape 0]
        }
        dict incr edges [expr {[lindex $pin_shapes 0 2] > $ymid ? "north" : "south"}]
    }
}
result [expr {[dict keys $signal_layers] eq $pin_layer}] "signal pin layer" \
    "[join [lmap {layer count} $signal_layers { list $count on $layer }] {, }]; [join [lmap {edge count} $edges { list $count $edge }] {, }]"

# Check the supply pins: VDD and VSS straps on TopMetal1 alone
foreach {net use} {VDD POWER VSS GROUND} {
    set ok [dict exists $abstract_pins $net]
    set detail "missing"
    if {$ok} {
        lassign [dict get $abstract_pins $net] io_type sig_type pin_shapes
        set layers [lsort -unique [lmap shape $pin_shapes { lindex $shape 0 }]]
        set ok [expr {$sig_type eq $use && $layers eq "TopMetal1"}]
        set detail "[llength $pin_shapes] straps, use $sig_type, on [join $layers {, }]"
    }
    result $ok "supply pin $net" $detail
}

# Check that the obstructions cover Metal1 to Metal5 and leave TopMetal1 and TopMetal2 open
set blocked [lsort -unique [lmap box [$abstract getObstructions] { [$box getTechLayer] getName }]]
set wanted [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}]
result [expr {$blocked eq $wanted}] "obstructions" "layers [join $blocked {, }]"

if {$failures} {
    puts "Abstract check: $failures failed"
    exit 1
}
puts "Abstract check: all passed"
