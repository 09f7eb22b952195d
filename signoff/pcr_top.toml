include = "signoff/pcr_top.common.toml"
name = "pcr_top"


# DECKS
# The extra rules run flat on one core and did not finish in three hours on this die; a release of a block
# over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[vars]
level = "pcr_top"
slice_level = "pcr_slice"
slice_views = "build/pcr_slice/views"
