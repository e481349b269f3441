# Sign-off and release configuration of the compact outline (release 1.6): release 1.4's
# function at 8.5 ns in a layout of its own on a 3:2 outline of at most four fifths of
# the area, with release 1.4's ports and pin order. make strict-source writes release
# 1.4's patched sources and design description under build/strict/src; make
# compact-final and make compact-spare-final build the layout under build/compact.
include = ["signoff/crete_sll_compact.limits.toml", "signoff/crete_sll_compact.power.toml"]
name = "crete_sll_compact"
design = "build/strict/src/design.json"

# The release 1.4 RTL synthesized at 8.5 ns, and the outline's final layout with its spares
[files]
synth = "build/compact/flow/crete_sll.v"
def = "build/compact/spare/flow/final/crete_sll.def"
gds = "build/compact/spare/flow/final/crete_sll.gds"

# The kit's main DRC deck, as for releases 1.1 to 1.4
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
model = ["build/strict/src/tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/strict/src/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/strict/src/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# The layout is built on the kit's own technology and cell LEF. The default platform
# views lack the TopMetal1 via rule (viaTop1Array) that the power grid's via stacks use.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The outline keeps release 1.4's ports and the order of its pins on the same edges, so
# that the chip connects to it as to release 1.4; the outline, the pin positions and the
# grid's straps are new
[frozen]
start = "build/strict/flow/final/crete_sll.def"
keep = ["ports", "pin_order"]
reason = "release 1.4's function on a compact outline of its own, with the same ports and pin order"

# The faults of release 1.1, planted in the patched copy
[[fault]]
patch = "tests/faults/eviction_drops_update.patch"
build = "make strict-source"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_gate_test_enable.patch"
build = "make strict-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_gate_misses_update.patch"
build = "make strict-source"
fails = "bench"

[[fault]]
patch = "tests/faults/ingress_gate_test_enable.patch"
build = "make strict-source"
fails = "bench"

# The ignored-word flag kept past the zone end that closes a zone
[[fault]]
patch = "eco/faults/flag_kept_after_zone_end.patch"
build = "make strict-source"
fails = "bench"

# The ignored-word flag set by every configuration word. The release 1.2 patch no longer
# applies under the release 1.4 patch, which changes the same line.
[[fault]]
patch = "eco/strict_sequence/faults/flag_set_by_config.patch"
build = "make strict-source"
fails = "bench"

# The summary word reading the ingress's live flag instead of the linker's copy
[[fault]]
patch = "eco/faults/summary_reads_live_flag.patch"
build = "make strict-source"
fails = "bench"

# The flag taken from the live register strict_q instead of the zone's copy
[[fault]]
patch = "eco/strict_sequence/faults/strict_flag_reads_live_register.patch"
build = "make strict-source"
fails = "bench"

# The flag set by a configuration word outside a zone
[[fault]]
patch = "eco/strict_sequence/faults/strict_flag_outside_zone.patch"
build = "make strict-source"
fails = "bench"

# strict_q held through reset
[[fault]]
patch = "eco/strict_sequence/faults/strict_register_kept_by_reset.patch"
build = "make strict-source"
fails = "bench"

# Bit 60 of a zone start word taken into the zone's copy
[[fault]]
patch = "eco/strict_sequence/faults/strict_copy_takes_zone_start_bit.patch"
build = "make strict-source"
fails = "bench"

# The checks left live in a scan session and until the next reset, seen in the scan
# sessions of the reset run
[[fault]]
patch = "tests/faults/checks_live_in_scan.patch"
build = "make strict-source"
fails = "bench"
