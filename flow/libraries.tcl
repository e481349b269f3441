# Crete-SLL libraries

set_thread_count $thread_count

# Read both corners: slow for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Read the technology, cells and macros
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Bar cells that repair must not choose. The clock gates stay as the RTL placed them,
# and sg13g2_dfrbp_2 and sg13g2_sdfbbp_1 are excluded by the kit.
set_dont_use {
    sg13g2_antennanp sg13g2_sighold sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# Estimate wires from the technology's layers
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
