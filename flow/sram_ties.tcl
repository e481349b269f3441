# Crete-SLL SRAM tie cells

# Give the constant inputs of each SRAM (byte masks, BIST data, unused enables) one tie
# cell for each group of up to eight neighbouring pins of the same value, placed in
# front of them. Left to repair, each of the 922 pins gets a tie cell of its own. The
# nets are kept from repair, which would split them again.
set tie_group_size 8
set tie_group_span 40.0
set tie_distance 6.0
set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
set tie_outputs [dict create 1 L_HI 0 L_LO]
set units [$block getDbUnitsPerMicron]

# Return 1 or 0 for a net that a tie cell drives, directly or through buffers and
# inverters, else an empty string
proc tie_value {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        switch -glob $master {
            sg13g2_tiehi { return 1 }
            sg13g2_tielo { return 0 }
            sg13g2_buf_* {
                set input [[$driver findITerm A] getNet]
                if {$input ne "NULL"} {
                    return [tie_value $input]
                }
            }
            sg13g2_inv_* {
                set input [[$driver findITerm A] getNet]
                if {$input ne "NULL"} {
                    set value [tie_value $input]
                    return [expr {$value eq "" ? "" : 1 - $value}]
                }
            }
        }
    }
    return ""
}

# Return the tie cell, buffers and inverters that drive a net
proc tie_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        lappend drivers $driver
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]
                || [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            lappend drivers {*}[tie_drivers [[$driver findITerm A] getNet]]
        }
    }
    return $drivers
}

# Collect the tied pins of each SRAM, ordered along its pin edge
set old_ties {}
set new_ties 0
set tied_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set value [tie_value $net]
        if {$value eq ""} {
            continue
        }
        foreach driver [tie_drivers $net] {
            dict set old_ties [$driver getName] $driver
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $value $iterm]
    }
    if {![llength $pins]} {
        continue
    }
    set pins [lsort -integer -index 0 $pins]

    # Face the tie cells away from the macro, on the side of its pins
    set box [$inst getBBox]
    set pin_y [lindex $pins 0 1]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set tie_y [expr {[$box yMin] - int($tie_distance * $units)}]
    } else {
        set tie_y [expr {[$box yMax] + int($tie_distance * $units)}]
    }

    # Split the pins of each value into groups by count and span
    set groups {}
    foreach value {0 1} {
        set group {}
        foreach pin $pins {
            lassign $pin x y pin_value iterm
            if {$pin_value != $value} {
                continue
            }
            if {[llength $group] && ([llength $group] == $tie_group_size
                    || $x - [lindex $group 0 0] > $tie_group_span * $units)} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        if {[llength $group]} {
            lappend groups $group
        }
    }

    # Give each group a tie cell of its own
    foreach group $groups {
        set value [lindex $group 0 2]
        set name "sram_tie_$new_ties"
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType SIGNAL
        [$tie findITerm [dict get $tie_outputs $value]] connect $net
        set xs [lmap pin $group { lindex $pin 0 }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        $tie setLocation $x $tie_y
        $tie setPlacementStatus PLACED
        foreach pin $group {
            set iterm [lindex $pin 3]
            $iterm disconnect
            $iterm connect $net
            incr tied_pins
        }
        $net setDoNotTouch 1
        incr new_ties
    }
}

# Remove the tie cells, buffers and inverters that drive nothing now
set removed 0
set found 1
while {$found} {
    set found 0
    dict for {name cell} $old_ties {
        set output [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            continue
        }
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $cell
        dict unset old_ties $name
        incr removed
        set found 1
        break
    }
}
puts "SRAM ties: $tied_pins pins on $new_ties tie cells, $removed tie cells, buffers and inverters removed"
