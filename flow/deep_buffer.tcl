# Crete-SLL deep event buffer derivative (release 1.7): the settings that differ from
# flow/settings.tcl. The plan is in the specification, section Deep event buffer.

# The 1024-word event buffer, 145.12 um taller than the 512-word one
set event_buffer_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_masters [list $bank_master $event_buffer_master $chain_table_master]

# Release 1.4's outline, pins and straps. The controller band keeps release 1.4's
# height, so the north band above the event buffer gives up the 145 um.
set controller_band_share 0.6923

# A root buffer beside the clk pin
set clock_root_buffer sg13g2_buf_16
