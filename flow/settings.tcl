# Crete-SLL flow settings

# Kit and design
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design crete_sll
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(SDC_FILE)
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set event_buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set chain_table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters [list $bank_master $event_buffer_master $chain_table_master]
set thread_count 8

# Floorplan: core from the netlist's cell area with allowances, plus the macros.
# Once the outline freezes, frozen_core holds its width and height in um instead.
# Frozen at RTL freeze: die 2069.76 x 1379.70 um (3:2), core 2049.60 x 1357.02 um
# (359 rows), 53.0% starting utilization from 629,130 um2 of scan-swapped cells and
# 845,883 um2 of SRAMs (runs/rtl_freeze.rst).
set target_utilization 0.53
set scan_allowance 0.12
set repair_allowance 0.15
set core_aspect 1.5
set frozen_core {2049.60 1357.02}
set core_margin {10.08 11.34}
set macro_halo 20.0
set min_row_width 10.0
set pin_edge_strip 30.0
set pin_edge_density 60
set controller_band_share 0.55
set one_port_gap 450.0
set one_port_row above_banks
set north_pin_span core
set side_margin_blockage 0
set pin_order_file [file dirname [info script]]/pin_order.txt
set pin_layer Metal4

# Routing layers and tracks
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Scan
set scan_chain_count 8
set scan_band 20.0

# Placement. A density of 0.62 packed the centre column where the lanes meet the bank
# controllers and left 38 gcell edges over the adjusted capacity on Metal2.
set place_density 0.52
set place_seed 1
set place_timing_driven 1

# Clock tree: a buffer of this kind beside the clk pin drives the tree's root wire, or none
set clock_root_buffer ""
# SRAMs clocked one tree level early for their read data, and how far ahead of their
# earliest read-data register their clock must arrive, least and most, in ns
set early_clock_macros {}
set early_clock_window {0.0 0.0}

# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as pins.
# TopMetal1 straps of 6 um every 50 um for each net leave each rail at most 25 um from
# a via stack. At the 120 to 150 mW that the placement report estimates for the
# synthesized netlist it read under 1% drop on each rail, against the limit of 3%.
set rail_width 0.44
set sram_metal5_width 1.8
set sram_metal5_pitch 15.12
set sram_grid_halo 1.0
set topmetal1_width 6.0
set topmetal1_pitch 50.0

# Global route layer adjustments, also used for the congestion estimate at placement
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# An outline of its own (specification, section Compact outline) overrides the settings
# above from the file that OUTLINE_SETTINGS names
if {[info exists ::env(OUTLINE_SETTINGS)] && $::env(OUTLINE_SETTINGS) ne ""} {
    source $::env(OUTLINE_SETTINGS)
}
