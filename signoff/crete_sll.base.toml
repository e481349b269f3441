# Common sign-off configuration of crete_sll; crete_sll.toml (the sign-off and release run)
# and crete_sll_full_decks.toml (the kit's full DRC decks) include it.
include = ["signoff/crete_sll.limits.toml", "signoff/crete_sll.power.toml"]
# design.json with the bench that tests/scan_session/bench.patch gives scan sessions in its
# reset run (make session-source)
design = "build/scan_session/design.json"

[files]
synth = "build/flow/crete_sll.v"
def = "build/flow/final/crete_sll.def"
gds = "build/flow/final/crete_sll.gds"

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
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# The layout is built on the kit's own technology and cell LEF. The default platform
# views lack the TopMetal1 via rule (viaTop1Array) that the power grid's via stacks use,
# so the placed DEF can't be read against them.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Reserved in every event-stream word format (interface specification, section Input words)
[[allow]]
what = "unread_input"
names = ["evt_data[60]"]
reason = "bit 60 is reserved and ignored in every word type, so nothing reads it"

# The weakest entry's in-place update lost to a waiting bin (R2-2), seen on the result stream
[[fault]]
patch = "tests/faults/eviction_drops_update.patch"
build = "make session-source"
fails = "bench"

# A bank's clock gate passing every clock in functional mode, seen by gated_clock_when_enabled
[[fault]]
patch = "tests/faults/bank_gate_test_enable.patch"
build = "make session-source"
fails = "bench"

# An extractor entry's clock gate leaving out the in-place update
[[fault]]
patch = "tests/faults/entry_gate_misses_update.patch"
build = "make session-source"
fails = "bench"

# The ingress buffer's clock gate passing every clock in functional mode, seen by
# buffer_clock_when_enabled
[[fault]]
patch = "tests/faults/ingress_gate_test_enable.patch"
build = "make session-source"
fails = "bench"

# The checks left live in a scan session and until the next reset, seen in the scan
# sessions of the reset run
[[fault]]
patch = "tests/faults/checks_live_in_scan.patch"
build = "make session-source"
fails = "bench"
