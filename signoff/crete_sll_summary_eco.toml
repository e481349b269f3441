# Sign-off and release configuration of release 1.2: the summary word's ignored-word flag,
# made as an ECO on the routed layout of release 1.1. make eco-source writes the patched
# copy of the sources and its design description under build/eco/src.
include = ["signoff/crete_sll.limits.toml", "signoff/crete_sll.power.toml"]
name = "crete_sll_summary_eco"
design = "build/eco/src/design.json"

# The patched RTL through the frozen synthesis script, and the ECO's final layout
[files]
synth = "build/eco/synth/crete_sll.v"
def = "build/eco/flow/final/crete_sll.def"
gds = "build/eco/flow/final/crete_sll.gds"

# The kit's main DRC deck, as for release 1.1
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

# The ECO starts from release 1.1's final layout, and keeps its ports, pins, outline,
# placement and clock tree
[frozen]
start = "build/flow/final/crete_sll.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "ingress.ignored_q$_DFFE_PP_",
    "linker.zone_ignored$_DFFE_PP_",
    "linker._1952_",
    "linker._1953_",
]
reason = "the two new registers are new sinks of the clock tree, and the two gates that only the old input of chain-word bit 3 read are removed"

# Workload power at the typical corner, the goal of release 1.1
[[goal]]
figure = "power_mw"
max = 32.0

# The ECO's size, from the netlist difference (run record Release 1.2): 2 registers, 13
# copied gates and 2 ties added; at most the 2 gates that only the old input of chain-word
# bit 3 read removed; no start cell moved; the 44 nets of the new cells and moved pins
# routed again, and as many neighbours that the detailed router may move with them
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88

# The faults of release 1.1, planted in the patched copy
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

# The ignored-word flag kept past the zone end that closes a zone
[[fault]]
patch = "eco/faults/flag_kept_after_zone_end.patch"
build = "make eco-source"
fails = "bench"

# The ignored-word flag set by a configuration word
[[fault]]
patch = "eco/faults/flag_set_by_config.patch"
build = "make eco-source"
fails = "bench"

# The summary word reading the ingress's live flag instead of the linker's copy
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
