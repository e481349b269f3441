# The kit's full DRC decks on the same layout: main, extra and density rules
include = ["signoff/crete_sll.base.toml"]
name = "crete_sll_full_decks"

[decks]
extra_rules = true
density = true
