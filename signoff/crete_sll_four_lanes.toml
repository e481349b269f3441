# Sign-off and release configuration of the four-lane derivative (release 1.8): release
# 1.4's function with four vote lanes instead of two, at 8.5 ns, in a layout of its own on
# release 1.4's outline, pins and supply straps. make four-source writes the derivative's
# patched sources and design description under build/four_lanes/src; make four-final and
# make four-spare-final build the layout under build/four_lanes.
include = ["signoff/crete_sll_four_lanes.limits.toml", "signoff/crete_sll_four_lanes.power.toml"]
name = "crete_sll_four_lanes"
design = "build/four_lanes/src/design.json"

# The derivative's RTL synthesized at 8.5 ns, and its final layout with its spares
[files]
synth = "build/four_lanes/flow/crete_sll.v"
def = "build/four_lanes/spare/flow/final/crete_sll.def"
gds = "build/four_lanes/spare/flow/final/crete_sll.gds"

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
model = ["build/four_lanes/src/tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/four_lanes/src/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/four_lanes/src/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# The layout is built on the kit's own technology and cell LEF. The default platform
# views lack the TopMetal1 via rule (viaTop1Array) that the power grid's via stacks use.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The derivative keeps release 1.4's ports, pin shapes and positions, pin order and
# outline, so that the chip takes it in release 1.4's place without a change to its
# routing. Its SRAMs stand where release 1.4's do, so its supply straps, the vias under
# them and the layers above them (TopVia1 to TopMetal2) are release 1.4's too.
[frozen]
start = "build/strict/flow/final/crete_sll.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4's function with four vote lanes in a layout of its own, on release 1.4's outline, pins, SRAM places and supply straps"

# The faults of release 1.1, planted in the derivative's patched copy
[[fault]]
patch = "tests/faults/eviction_drops_update.patch"
build = "make four-source"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_gate_test_enable.patch"
build = "make four-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_gate_misses_update.patch"
build = "make four-source"
fails = "bench"

[[fault]]
patch = "tests/faults/ingress_gate_test_enable.patch"
build = "make four-source"
fails = "bench"

# The ignored-word flag kept past the zone end that closes a zone
[[fault]]
patch = "eco/faults/flag_kept_after_zone_end.patch"
build = "make four-source"
fails = "bench"

# The ignored-word flag set by every configuration word. The release 1.2 patch no longer
# applies under the release 1.4 patch, which changes the same line.
[[fault]]
patch = "eco/strict_sequence/faults/flag_set_by_config.patch"
build = "make four-source"
fails = "bench"

# The summary word reading the ingress's live flag instead of the linker's copy
[[fault]]
patch = "eco/faults/summary_reads_live_flag.patch"
build = "make four-source"
fails = "bench"

# The flag taken from the live register strict_q instead of the zone's copy
[[fault]]
patch = "eco/strict_sequence/faults/strict_flag_reads_live_register.patch"
build = "make four-source"
fails = "bench"

# The flag set by a configuration word outside a zone
[[fault]]
patch = "eco/strict_sequence/faults/strict_flag_outside_zone.patch"
build = "make four-source"
fails = "bench"

# strict_q held through reset
[[fault]]
patch = "eco/strict_sequence/faults/strict_register_kept_by_reset.patch"
build = "make four-source"
fails = "bench"

# Bit 60 of a zone start word taken into the zone's copy
[[fault]]
patch = "eco/strict_sequence/faults/strict_copy_takes_zone_start_bit.patch"
build = "make four-source"
fails = "bench"

# The derivative's own. Lane 3 counted into a merge but its head not popped, so that its
# vote counts again
[[fault]]
patch = "eco/four_lanes/faults/lane3_head_kept_on_merge.patch"
build = "make four-source"
fails = "bench"

# The crossbar's merge weight summed in 2 bits, so that a four-way merge adds 0
[[fault]]
patch = "eco/four_lanes/faults/merge_weight_in_two_bits.patch"
build = "make four-source"
fails = "bench"

# Lanes 2 and 3 never served while lane 0 or 1 holds a vote
[[fault]]
patch = "eco/four_lanes/faults/upper_lanes_wait_for_lower.patch"
build = "make four-source"
fails = "bench"

# The extractor queue entries' clock gates taking the inverted scan_en as their test
# enable, which loses only clock power
[[fault]]
patch = "eco/four_lanes/faults/entry_gate_test_enable.patch"
build = "make four-source"
fails = "bench"

# The checks left live in a scan session and until the next reset, seen in the scan
# sessions of the reset run
[[fault]]
patch = "tests/faults/checks_live_in_scan.patch"
build = "make four-source"
fails = "bench"
