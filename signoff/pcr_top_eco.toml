include = ["signoff/pcr_top.common.toml", "signoff/pcr_top.r1_1.toml", "signoff/pcr_top.r1_1.frozen.toml"]

# DECKS
# As for release 1.0, the extra rules are left out of the run and checked by the full-deck configuration.
[decks]
extra_rules = false
