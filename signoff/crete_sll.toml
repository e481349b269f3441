# Sign-off and release configuration of crete_sll
include = ["signoff/crete_sll.base.toml"]
name = "crete_sll"

# The kit's main DRC deck; its extra and density rules run in crete_sll_full_decks.toml
[decks]
extra_rules = false
