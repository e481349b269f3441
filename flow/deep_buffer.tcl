# Crete-SLL deep event buffer derivative (release 1.7): the settings that differ from
# flow/settings.tcl. The plan is in the specification, section Deep event buffer.

# The 1024-word event buffer, 145.12 um taller than the 512-word one
set event_buffer_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_masters [list $bank_master $event_buffer_master $chain_table_master]

# Release 1.4's outline, pins and straps. The taller macro adds 113,844 um2 of macro
# area, which takes the planned utilization of the core from 53% to 57%.
set target_utilization 0.57

# The controller band keeps release 1.4's 388.81 um, so the north band above the event
# buffer gives up the 145 um. Every share from 0.6856 to 0.6930 snaps the upper banks to
# release 1.4's row; this one is near the middle.
set controller_band_share 0.689

# A root buffer beside the clk pin
set clock_root_buffer sg13g2_buf_16

# The 1024-word macro's clock-to-output is 0.86 to 0.87 ns longer at the slow corner.
# Clocking it from the level above its leaf buffer moves its clock ahead of its read-data
# registers. At least 0.10 ns ahead keeps the read above +0.24 ns; at most 0.30 ns keeps
# the setup of the macro's address, data and enables above +3.2 ns.
set early_clock_macros {linker.u_event_buffer.u_sram.g_1024.u_macro}
set early_clock_window {0.10 0.30}
