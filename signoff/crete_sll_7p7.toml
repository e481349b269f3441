# Sign-off and release configuration of the 7.7 ns speed grade (release 1.5): release
# 1.4's function in a layout of its own, synthesized, placed and routed at 7.7 ns on the
# outline, pins, pin order and grid of the 8.5 ns grade. make strict-source writes release
# 1.4's patched sources and design description under build/strict/src; make grade-final
# and make grade-spare-final build the layout under build/grade_7p7.
include = ["signoff/crete_sll_7p7.limits.toml", "signoff/crete_sll_7p7.power.toml"]
name = "crete_sll_7p7"
design = "build/strict/src/design.json"

# The release 1.4 RTL synthesized at 7.7 ns, and the grade's final layout with its spares
[files]
synth = "build/grade_7p7/flow/crete_sll.v"
def = "build/grade_7p7/spare/flow/final/crete_sll.def"
gds = "build/grade_7p7/spare/flow/final/crete_sll.gds"

# The kit's main DRC deck, as for releases 1.1 to 1.4
[decks]
extra_rules = false

# Functional mode at the grade's period: scan_en held low by the SDC's case analysis
[[mode]]
name = "func"
sdc = ["constraints/crete_sll_7p7.sdc"]

# Scan shift at 50 ns, scan_en timed as an input
[[mode]]
name = "shift"
sdc = ["constraints/crete_sll_7p7.sdc"]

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

# The chip takes either grade in the same place: the grade keeps release 1.4's ports, pin
# shapes, pin order and outline, and its supply straps and the layers above them
[frozen]
start = "build/strict/flow/final/crete_sll.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a speed grade of release 1.4 for the same place in the chip, with a placement and routing of its own"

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
