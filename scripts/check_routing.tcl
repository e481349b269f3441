# Crete-SLL routing check

# The router's own check passed run F4, where sign-off's router check found a Metal1
# spacing marker between two patches of one net. This check reads the DEF as it was
# written, with the power grid and pin shapes as fixed metal, and runs OpenROAD's
# detailed-route checker against the technology LEF's rules.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(ROUTE_DEF)
set report_file $::env(ROUTE_REPORT)
set nets_file $::env(ROUTE_NETS)

# Read the technology, cells, macros and the routed DEF
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "Routing check of $def_file: $routed routed nets"
if {$routed == 0} {
    error "no routed net in $def_file"
}

# Read a report of the checker: one record of rule, layer, box in um and nets for each
# violation
proc read_markers {report_file} {
    set handle [open $report_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set markers {}
    set rule ""
    set nets {}
    foreach line $lines {
        if {[regexp {^violation type: (.*)$} $line -> rule]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list [string trim $rule] $layer [list $x0 $y0 $x1 $y1] [lsort -unique $nets]]
        } elseif {[string trim $line] ne "" && ![string match "*srcs:*" $line]} {
            error "unread line in $report_file: $line"
        }
    }
    return $markers
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Check the whole die once for each tile size of seven routing cells. The checker's
# markers depend on the cell grid: most appear on one grid alone, at the edges of its
# cells, and are not violations. A marker counts where the same rule on the same
# layer marks an overlapping box on every grid.
set tiles_um [split $::env(ROUTE_TILES)]
set scratch [file rootname $report_file]
set die [$block getDieArea]
set runs {}
foreach tile_um $tiles_um {
    set step [expr {int($tile_um * $units / 7)}]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
    drt::check_drc -output_file $scratch.tile$tile_um.rpt -marker_name tile$tile_um
    set markers [read_markers $scratch.tile$tile_um.rpt]
    puts "Tiles of $tile_um um: [llength $markers] markers"
    lappend runs $markers
}

# Keep the markers of the first grid that every other grid repeats
proc repeated {record markers} {
    lassign $record rule layer coords
    foreach again $markers {
        lassign $again again_rule again_layer again_coords
        if {$again_rule eq $rule && $again_layer eq $layer && [overlaps $coords $again_coords]} {
            return 1
        }
    }
    return 0
}
set kept {}
foreach record [lindex $runs 0] {
    set everywhere 1
    foreach markers [lrange $runs 1 end] {
        if {![repeated $record $markers]} {
            set everywhere 0
        }
    }
    if {$everywhere && ![repeated $record $kept]} {
        lassign $record rule layer coords nets
        puts [format "  %s on %s at (%s): %s" $rule $layer [join $coords " "] [join $nets " "]]
        lappend kept $record
    }
}

# Write the markers that stand and the nets that they name
set handle [open $report_file w]
puts $handle "# Routing check of $def_file: [llength $kept] markers"
foreach record $kept {
    lassign $record rule layer coords nets
    puts $handle "$rule $layer $coords [join $nets " "]"
}
close $handle
set names {}
foreach record $kept {
    foreach net [lindex $record 3] {
        lappend names $net
    }
}
set names [lsort -unique $names]
set handle [open $nets_file w]
foreach net $names {
    puts $handle $net
}
close $handle
puts "Routing markers: [llength $kept], on [llength $names] nets"
if {[info exists ::env(ROUTE_FAIL)] && [llength $kept] > 0} {
    error "[llength $kept] routing markers in $def_file"
}
