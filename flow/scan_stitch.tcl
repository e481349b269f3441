# Crete-SLL scan chain stitching

# Collect the scan flops with their placed centres
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops for $scan_chain_count chains"
}

# Find the reset pipeline: flops reached from rst_n through buffers and inverters, three stages deep
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "D" && [$master findMTerm SCD] ne "NULL"} {
                    lappend found $inst
                } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                    set out [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return $found
}
set reset_stages {}
set stage [flops_behind [[$block findBTerm rst_n] getNet]]
for {set depth 1} {$depth <= 3 && [llength $stage]} {incr depth} {
    set reset_stages [concat $reset_stages $stage]
    set next {}
    foreach inst $stage {
        set q [[$inst findITerm Q] getNet]
        if {$q ne "NULL"} { set next [concat $next [flops_behind $q]] }
    }
    set stage $next
}
puts "Scan stitch: [llength $reset_stages] reset pipeline flops kept off chain ends"

# Cut the die into strips of equal flop count, one chain each
set by_x [lsort -integer -index 1 $scan_flops]
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set start 0
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size

    # Walk north through the strip's west half and back south through its east half,
    # in bands that alternate direction, so the chain starts and ends near the south pins
    set half [expr {$size / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction * $row}] $along $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }

    # Keep reset pipeline flops off both ends by swapping in the nearest other flop
    foreach end [list 0 [expr {$size - 1}]] step {1 -1} {
        for {set other $end} {$other >= 0 && $other < $size} {incr other $step} {
            if {[lindex $order $other] ni $reset_stages} break
        }
        if {$other != $end && $other >= 0 && $other < $size} {
            set flop [lindex $order $end]
            lset order $end [lindex $order $other]
            lset order $other $flop
        }
    }
    set chains($chain) $order
}

# Stitch scan_in[i] through chain i to scan_out[i]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $chains($chain) {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
    }

    # Replace the tie that held scan_out low by a buffer from the last flop
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            set inputs [lmap pin [$old getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
            odb::dbInst_destroy $old
            foreach input $inputs {
                if {$input eq "NULL" || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]]} continue
                set tie [[lindex [$input getITerms] 0] getInst]
                if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input
                }
            }
        }
    }
    set last [lindex $chains($chain) end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts [format "  chain %d: %5d flops, %s to %s" $chain [llength $chains($chain)] \
        [[lindex $chains($chain) 0] getName] [$last getName]]
}
