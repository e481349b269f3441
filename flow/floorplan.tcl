# Crete-SLL floorplan

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core: cells with their allowances plus macros, at the target utilization, 3:2
set planned_cell_area [expr {$cell_area * (1.0 + $scan_allowance + $repair_allowance)}]
set core_area [expr {($planned_cell_area + $macro_area) / $target_utilization}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $core_aspect / $row_height) * $row_height}]
}
puts "Floorplan derivation"
puts [format "  synthesized cell area      %12.1f um2" $cell_area]
puts [format "  scan allowance %4.0f%%       %12.1f um2" [expr {100 * $scan_allowance}] [expr {$cell_area * $scan_allowance}]]
puts [format "  tree and repair %4.0f%%      %12.1f um2" [expr {100 * $repair_allowance}] [expr {$cell_area * $repair_allowance}]]
puts [format "  macro area                 %12.1f um2" $macro_area]
puts [format "  core at %2.0f%%               %12.1f um2" [expr {100 * $target_utilization}] $core_area]
puts [format "  core %.2f x %.2f um (width over height %.3f)%s, planned utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {[llength $frozen_core] ? ", frozen" : ", on the site and row grid"}] \
    [expr {100 * ($planned_cell_area + $macro_area) / ($core_width * $core_height)}]]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "  die %.2f x %.2f um, core margins %.2f and %.2f um" $die_width $die_height $margin_x $margin_y]

# Make the die, the rows and the tracks
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Find the SRAMs by master; banks go by name order, which follows the bank index
set banks {}
set event_buffers {}
set chain_tables {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $bank_master} {
        lappend banks [list [$inst getName] $inst]
    } elseif {$master_name eq $event_buffer_master} {
        lappend event_buffers $inst
    } elseif {$master_name eq $chain_table_master} {
        lappend chain_tables $inst
    }
}
if {[llength $banks] != 4 || [llength $event_buffers] != 1 || [llength $chain_tables] != 1} {
    error "expected 4 banks, 1 event buffer and 1 chain table, found [llength $banks], [llength $event_buffers] and [llength $chain_tables]"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set event_buffer [lindex $event_buffers 0]
set chain_table [lindex $chain_tables 0]

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $event_buffer] event_buffer_width event_buffer_height
lassign [master_size $chain_table] chain_table_width chain_table_height

# Split the height that the macros leave between the controller band and the north band.
# one_port_row above_banks: the 1P SRAMs stand on the upper banks, pins up, and the north
# band lies above them. north_edge: the 1P SRAMs stand flush with the north edge, pins
# down, and the north band lies between them and the upper banks.
proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}
if {$one_port_row eq "above_banks"} {
    set free_height [expr {$core_height - 2 * $bank_height - $macro_halo - $event_buffer_height}]
    set bank_upper_y [snap_up [expr {$core_y0 + $bank_height + $controller_band_share * $free_height}] $core_y0 $row_height]
    set one_port_y [snap_up [expr {$bank_upper_y + $bank_height + $macro_halo}] $core_y0 $row_height]
    set chain_table_y $one_port_y
    set north_band [expr {$core_y1 - $one_port_y - $event_buffer_height}]
    set one_port_orientation MX
} elseif {$one_port_row eq "north_edge"} {
    set free_height [expr {$core_height - 2 * $bank_height - $event_buffer_height}]
    set bank_upper_y [snap_up [expr {$core_y0 + $bank_height + $controller_band_share * $free_height}] $core_y0 $row_height]
    set one_port_y [snap_down [expr {$core_y1 - $event_buffer_height}] $core_y0 $row_height]
    set chain_table_y [snap_down [expr {$core_y1 - $chain_table_height}] $core_y0 $row_height]
    set north_band [expr {$one_port_y - $bank_upper_y - $bank_height}]
    set one_port_orientation R0
} else {
    error "one_port_row is $one_port_row: expected above_banks or north_edge"
}
if {$north_band < 100.0} {
    error [format "only %.1f um left for the north band of ingress and egress" $north_band]
}

# Place banks flush with the west and east edges, the lower pair flipped so all bank pins face the controllers.
# The event buffer stands flush west and the chain table a fixed gap east of it, or flush east if the core is
# narrower; above the banks they stand back to back with them.
set east_bank_x [expr {$core_x1 - $bank_width}]
set chain_table_x [expr {min($core_x0 + $event_buffer_width + $one_port_gap, $core_x1 - $chain_table_width)}]
set placements [list \
    [lindex $banks 0] $core_x0 $core_y0 MX \
    [lindex $banks 1] $east_bank_x $core_y0 MX \
    [lindex $banks 2] $core_x0 $bank_upper_y R0 \
    [lindex $banks 3] $east_bank_x $bank_upper_y R0 \
    $event_buffer $core_x0 $one_port_y $one_port_orientation \
    $chain_table $chain_table_x $chain_table_y $one_port_orientation]
puts "Macro placement (x, y of the lower left corner in um)"
foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-44s %-32s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}
puts [format "  1P macros %.2f um apart, chain table %.2f um from the east edge; controller band %.2f um, north band %.2f um" \
    [expr {$chain_table_x - $core_x0 - $event_buffer_width}] [expr {$core_x1 - $chain_table_x - $chain_table_width}] \
    [expr {$bank_upper_y - $core_y0 - $bank_height}] $north_band]
if {$one_port_row eq "north_edge"} {
    puts [format "  1P macros %.2f and %.2f um under the core's north edge" \
        [expr {$core_y1 - $one_port_y - $event_buffer_height}] [expr {$core_y1 - $chain_table_y - $chain_table_height}]]
}

# Keep the router out of the east and west margins beside the core, where wires round the
# banks would run along the block's edge. The 1.5 um next to the core stay open
# (specification, section Compact outline).
if {$side_margin_blockage} {
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        foreach {x0 x1} [list 0.0 [expr {$core_x0 - 1.5}] [expr {$core_x1 + 1.5}] $die_width] {
            odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] 0 \
                [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
        }
    }
    puts [format "  routing blockages on Metal2 to Metal5 in the side margins, %.2f um wide" [expr {$core_x0 - 1.5}]]
}

# Give every SRAM its halo and keep rows out of it
set halo [expr {round($macro_halo * $dbu)}]
foreach {inst x y orientation} $placements {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Thin out the cells along each pin edge, so that its pins keep room to escape
foreach {inst x y orientation} $placements {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu), $core_x0)}]
    set x1 [expr {min([$box xMax] / double($dbu), $core_x1)}]
    if {$orientation eq "MX"} {
        set y0 [expr {[$box yMax] / double($dbu) + $macro_halo}]
        set y1 [expr {$y0 + $pin_edge_strip}]
    } else {
        set y1 [expr {[$box yMin] / double($dbu) - $macro_halo}]
        set y0 [expr {$y1 - $pin_edge_strip}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_edge_density
}

# Place the pins in the committed order: streams, clock and reset north, test ports south
set pin_file [open $pin_order_file]
set north_pins {}
set south_pins {}
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge pin
    lappend ${edge}_pins $pin
}
close $pin_file
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set listed [lsort [concat $north_pins $south_pins]]
if {$ports ne $listed} {
    error "the pin order file does not list exactly the design's ports"
}
proc place_edge_pins {pins layer track_pitch x0 x1 y} {
    set pitch [expr {($x1 - $x0) / [llength $pins]}]
    set x [expr {$x0 + $pitch / 2}]
    foreach pin $pins {
        set track_x [expr {round($x / $track_pitch) * $track_pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $track_x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $pitch
}
# Pins at a fixed pitch of whole tracks, centred on the span
proc place_pitch_pins {pins layer track_pitch x0 x1 y} {
    set pitch [expr {floor(($x1 - $x0) / [llength $pins] / $track_pitch + 1e-9) * $track_pitch}]
    set first [expr {round((($x0 + $x1) / 2 - $pitch * ([llength $pins] - 1) / 2) / $track_pitch) * $track_pitch}]
    set x $first
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "  north pins from x %.2f to %.2f um" $first [expr {$x - $pitch}]]
    return $pitch
}
# north_pin_span core: spread over the core's width. gap: at a pitch of whole tracks in the
# gap between the 1P SRAMs, where the pins reach the north band without crossing a macro
if {$north_pin_span eq "core"} {
    set north_pitch [place_edge_pins $north_pins $pin_layer $track_x_pitch $core_x0 $core_x1 $die_height]
} elseif {$north_pin_span eq "gap"} {
    set north_pitch [place_pitch_pins $north_pins $pin_layer $track_x_pitch \
        [expr {$core_x0 + $event_buffer_width}] $chain_table_x $die_height]
} else {
    error "north_pin_span is $north_pin_span: expected core or gap"
}
set south_pitch [place_edge_pins $south_pins $pin_layer $track_x_pitch \
    [expr {$core_x0 + $bank_width + $macro_halo}] [expr {$east_bank_x - $macro_halo}] 0]
puts [format "Pins: %d north at %.2f um pitch, %d south at %.2f um pitch, on %s" \
    [llength $north_pins] $north_pitch [llength $south_pins] $south_pitch $pin_layer]

# Swap the flops for scan flops before the power grid exists
source [file dirname [info script]]/scan_swap.tcl

# Report and save
report_design_area
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
