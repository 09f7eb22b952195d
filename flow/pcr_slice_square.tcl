source flow/pcr_slice.tcl
set design pcr_slice

# FLOORPLAN
# The near-square top stacks the slices two by two, so the slice is lower and wider than the first chip's.
# Its pins run only along the logic column, so the free height all goes between the pairs, where the
# four-bank compare sits beside both read bands.
set aspect 0.80                       ;# core height over width
set south_share 0.0
set pins_along_logic 1
set west_end_pins {busy req_credit core_rst_n}

# GLOBAL ROUTE
# Beside banks flush with the core, the router's Metal4 patches at via landings came out 0.140 um2 without
# their via pads against the kit's 0.144 at a 0.18 target, so Metal4 aims higher here.
set wire_min_areas {Metal2 0.18 Metal3 0.18 Metal4 0.22 Metal5 0.18}
