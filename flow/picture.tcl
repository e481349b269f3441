# Crete-SLL layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(FLOW_DIR)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/3_place.def

# Draw cells, macros and pins; leave the supply nets out so the cells show
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/placed.png
