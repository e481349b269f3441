# Crete-SLL four-lane derivative (release 1.8): the settings that differ from
# flow/settings.tcl. The plan is in the specification, section Four-lane derivative.

# Release 1.4's outline, pins, SRAM places and straps. Two more lanes add about 74,000 um2
# of cells at placement (702,879 um2 against 629,130 at release 1.4's freeze), which takes
# the planned utilization of the core from 53% to 56%.
set target_utilization 0.56

# A root buffer beside the clk pin, as in release 1.7
set clock_root_buffer sg13g2_buf_16

# Bound the spread of the registers' clocks in the routed ECO, 0.03 ns inside the spare
# stage's bound of 0.20 ns. The first layout's gated subtrees of the peak extractor came
# out up to 0.24 ns after the earliest free branch once routed.
set clock_spread_target 0.17
