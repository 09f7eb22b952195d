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
