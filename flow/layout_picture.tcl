# Crete-SLL routed layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the routed layout small, without fill cells and supply nets, so the logic shows
save_image -width $::env(PICTURE_WIDTH) -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
