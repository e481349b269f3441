# The kit's full DRC decks (main, extra and density rules) on layout H2, the 7.7 ns grade
# (release 1.5): signoff run signoff/crete_sll_7p7_full_decks.toml --only drc. Only the
# layout and the decks are set here; crete_sll_7p7.toml signs the layout off, and its
# decks setting can't be overridden by an include.
include = ["signoff/crete_sll_7p7.limits.toml"]
name = "crete_sll_7p7_full_decks"
design = "build/strict/src/design.json"

[files]
def = "build/grade_7p7/spare/flow/final/crete_sll.def"
gds = "build/grade_7p7/spare/flow/final/crete_sll.gds"

[decks]
extra_rules = true
density = true

# The kit's own technology and cell LEF, as in crete_sll_7p7.toml
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The macros, from the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
