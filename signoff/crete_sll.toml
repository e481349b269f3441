# Sign-off and release configuration of crete_sll
include = ["signoff/crete_sll.base.toml"]
name = "crete_sll"

# The kit's main DRC deck; its extra and density rules run in crete_sll_full_decks.toml
[decks]
extra_rules = false

# Workload power at the typical corner, a fifth below release 1.0's 39.88 mW
[[goal]]
figure = "power_mw"
max = 32.0
