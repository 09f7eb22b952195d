include = ["signoff/pcr_top.common.toml", "signoff/pcr_top.r1_1.toml", "signoff/pcr_top.r1_1.frozen.toml"]
name = "pcr_top_eco"

# The full DRC deck, extra rules included, on the release 1.1 top's GDS. As for release 1.0 it runs flat on one
# core for several hours, so it stands beside the sign-off runs and is started with --only drc.
patience = 1.67
