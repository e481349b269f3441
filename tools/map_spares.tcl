# Crete-SLL change mapped onto spare kinds

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar every cell that no spare provides
set spare_cells [split [string trim $::env(SPARE_CELLS)]]
set barred {}
foreach cell [get_lib_cells */sg13g2_*] {
    set name [get_property $cell name]
    if {$name ni $spare_cells} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Map for area: the change's paths are timed on the layout
read_rtl -top $::env(CHANGE_TOP) $::env(CHANGE_MODULE)
synthesize
write_netlist -flat $::env(CHANGE_MAPPED)
