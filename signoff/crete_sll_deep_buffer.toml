# Sign-off and release configuration of the deep event buffer derivative (release 1.7):
# release 1.4's function with a weak-event buffer of 1024 words, at 8.5 ns, in a layout of
# its own on release 1.4's outline, pins and supply straps. make deep-source writes the
# derivative's patched sources and design description under build/deep_buffer/src; make
# deep-final and make deep-spare-final build the layout under build/deep_buffer.
include = ["signoff/crete_sll_deep_buffer.limits.toml", "signoff/crete_sll_deep_buffer.power.toml"]
name = "crete_sll_deep_buffer"
design = "build/deep_buffer/src/design.json"

# The derivative's RTL synthesized at 8.5 ns, and its final layout with its spares
[files]
synth = "build/deep_buffer/flow/crete_sll.v"
def = "build/deep_buffer/spare/flow/final/crete_sll.def"
gds = "build/deep_buffer/spare/flow/final/crete_sll.gds"

# The kit's main DRC deck, as for releases 1.1 to 1.6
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
model = ["build/deep_buffer/src/tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/deep_buffer/src/tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/deep_buffer/src/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# The layout is built on the kit's own technology and cell LEF. The default platform
# views lack the TopMetal1 via rule (viaTop1Array) that the power grid's via stacks use.
# The 512-word event buffer's LEF is read too, since the frozen items read release 1.4's
# layout, which holds it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

# The derivative keeps release 1.4's ports, pin shapes and positions, pin order and
# outline, so that the chip takes it in release 1.4's place without a change to its
# routing, and leaves TopVia2 and TopMetal2 to the chip as release 1.4 does. TopMetal1 is
# not held: its straps stand where release 1.4's do (the hand-off compares them as the
# abstract's supply pins), but two of its via stacks are new where the Metal5 straps over
# the taller event buffer meet them.
[frozen]
start = "build/strict/flow/final/crete_sll.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 1.4's function with a 1024-word event buffer in a layout of its own, on release 1.4's outline, pins and supply straps"

# The faults of release 1.1, planted in the derivative's patched copy
[[fault]]
patch = "tests/faults/eviction_drops_update.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_gate_test_enable.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_gate_misses_update.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "tests/faults/ingress_gate_test_enable.patch"
build = "make deep-source"
fails = "bench"

# The faults of releases 1.2 and 1.4. The release 1.2 fault of the summary word no longer
# applies under the derivative's patch, which changes the same line, and has a form of its
# own.
[[fault]]
patch = "eco/faults/flag_kept_after_zone_end.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "eco/strict_sequence/faults/flag_set_by_config.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "eco/deep_buffer/faults/summary_reads_live_flag.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "eco/strict_sequence/faults/strict_flag_reads_live_register.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "eco/strict_sequence/faults/strict_flag_outside_zone.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "eco/strict_sequence/faults/strict_register_kept_by_reset.patch"
build = "make deep-source"
fails = "bench"

[[fault]]
patch = "eco/strict_sequence/faults/strict_copy_takes_zone_start_bit.patch"
build = "make deep-source"
fails = "bench"

# The derivative's own: the drop threshold left at 512 weak events
[[fault]]
patch = "eco/deep_buffer/faults/drop_threshold_at_512.patch"
build = "make deep-source"
fails = "bench"

# bist_sel 6 reaching words 0 to 511 instead of 512 to 1023
[[fault]]
patch = "eco/deep_buffer/faults/upper_half_select_misses_address_bit.patch"
build = "make deep-source"
fails = "bench"

# The linker's replay stopping at word 511
[[fault]]
patch = "eco/deep_buffer/faults/replay_ends_at_word_511.patch"
build = "make deep-source"
fails = "bench"

# A replay started for a linked zone with no weak events, which reads up to 2,048 stale
# words: the mutant that survived the derivative's first sign-off run
[[fault]]
patch = "eco/deep_buffer/faults/replay_of_an_empty_zone.patch"
build = "make deep-source"
fails = "bench"

# The checks left live in a scan session and until the next reset, seen in the scan
# sessions of the reset run
[[fault]]
patch = "tests/faults/checks_live_in_scan.patch"
build = "make deep-source"
fails = "bench"
