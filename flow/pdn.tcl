# Crete-SLL power grid

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $flow_dir/1_floorplan.odb

# Join cells and SRAMs to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid. Rails follow the rows and join each TopMetal1 strap, a block
# supply pin, through a via stack. Metal5 stays free for signals outside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps and join them to TopMetal1.
# The macro grid ends 1 um outside each SRAM, not at its halo, so that the first rail
# beyond the halo keeps its via stacks.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
