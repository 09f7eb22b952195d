include = "signoff/pcr_top.common.toml"
name = "pcr_top"

# The full DRC deck, extra rules included, on the top's GDS. It runs for several hours, so it stands
# beside the sign-off runs and is started with --only drc.
patience = 1.67

[vars]
level = "pcr_top"
slice_level = "pcr_slice"
slice_views = "build/pcr_slice/views"
