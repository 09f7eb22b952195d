include = "signoff/pcr_top.common.toml"
name = "pcr_top_square"


# DECKS
# The extra rules run flat on one core and did not finish in three hours on this die; a release of a block
# over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[vars]
level = "pcr_top_square"
slice_level = "pcr_slice_square"
slice_views = "build/pcr_slice_square/views"
