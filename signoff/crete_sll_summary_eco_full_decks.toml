# The kit's full DRC decks on the layout of the release 1.2 ECO: main, extra and density
# rules. The rest repeats crete_sll_summary_eco.toml, whose decks setting can't be
# overridden by an include.
include = ["signoff/crete_sll.limits.toml", "signoff/crete_sll.power.toml"]
name = "crete_sll_summary_eco_full_decks"
design = "build/eco/src/design.json"

# The patched RTL through the frozen synthesis script, and the ECO's final layout
[files]
synth = "build/eco/synth/crete_sll.v"
def = "build/eco/flow/final/crete_sll.def"
gds = "build/eco/flow/final/crete_sll.gds"

[decks]
extra_rules = true
density = true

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
