# Sign-off and release configuration of release 1.3: spare cells placed on the routed
# layout of release 1.2, for later changes in metal only. The function is release 1.2's,
# so the sources, the design description and files.synth are those of release 1.2.
include = ["signoff/crete_sll.limits.toml", "signoff/crete_sll.power.toml"]
name = "crete_sll_spare_cells"
design = "build/eco/src/design.json"

# The patched RTL of release 1.2 through the frozen synthesis script, and the final layout
# with spares
[files]
synth = "build/eco/synth/crete_sll.v"
def = "build/spare/flow/final/crete_sll.def"
gds = "build/spare/flow/final/crete_sll.gds"

# The kit's main DRC deck, as for releases 1.1 and 1.2
[decks]
extra_rules = false

# Functional mode: scan_en held low by the SDC's case analysis
[[mode]]
name = "func"
sdc = ["constraints/crete_sll.sdc"]

# Scan shift at 50 ns, scan_en timed as an input
[[mode]]
name = "shift"
sdc = ["constraints/crete_sll.sdc"]

# The testbench's SRAM models corrupt the read data of a same-address read and write
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/src/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/src/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the ECO stitches its two registers into them"

# The layout is built on the kit's own technology and cell LEF. The default platform
# views lack the TopMetal1 via rule (viaTop1Array) that the power grid's via stacks use.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Reserved in every event-stream word format (interface specification, section Input words)
[[allow]]
what = "unread_input"
names = ["evt_data[60]"]
reason = "bit 60 is reserved and ignored in every word type, so nothing reads it"

# The spare stage starts from release 1.2's final layout, and keeps its ports, pins,
# outline, placement, logic and clock tree
[frozen]
start = "build/eco/flow/final/crete_sll.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells, their ties and the flop groups' clock buffers are new and serve no function; the spare flops and their clock buffers are new sinks of the free-running clock tree"

# Workload power at the typical corner, the goal of release 1.1
[[goal]]
figure = "power_mw"
max = 32.0

# The stage's size (run record Release 1.3): 867 cells added, which are the 64 gate
# clusters (12 unit clusters of 11 gates and 3 ties, 52 of 8 gates and 3 ties) and the 24
# flop groups (2 flops, 2 ties and a clock buffer, or two for the 7 that hang on nets
# that drive clock gates); nothing removed, resized or moved; the 290 nets that the
# stage routes, the 272 that the detailed router changed beside them and the 1 that
# it changed when the balance routed the resized clock buffers again
[[goal]]
figure = "cells_added"
max = 867

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 563

# The faults of releases 1.1 and 1.2, planted in the patched copy
[[fault]]
patch = "tests/faults/eviction_drops_update.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_gate_test_enable.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_gate_misses_update.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/ingress_gate_test_enable.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_kept_after_zone_end.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_set_by_config.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "eco/faults/summary_reads_live_flag.patch"
build = "make eco-source"
fails = "bench"

# The checks left live in a scan session and until the next reset, seen in the scan
# sessions of the reset run
[[fault]]
patch = "tests/faults/checks_live_in_scan.patch"
build = "make eco-source"
fails = "bench"
