# The kit's full DRC decks (main, extra and density rules) on layout D4, the deep event
# buffer derivative (release 1.7): signoff run
# signoff/crete_sll_deep_buffer_full_decks.toml --only drc. Only the layout and the decks
# are set here; crete_sll_deep_buffer.toml signs the layout off, and its decks setting
# can't be overridden by an include.
include = ["signoff/crete_sll_deep_buffer.limits.toml"]
name = "crete_sll_deep_buffer_full_decks"
design = "build/deep_buffer/src/design.json"

[files]
def = "build/deep_buffer/spare/flow/final/crete_sll.def"
gds = "build/deep_buffer/spare/flow/final/crete_sll.gds"

[decks]
extra_rules = true
density = true

# The kit's own technology and cell LEF, as in crete_sll_deep_buffer.toml
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

# The macros, from the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
