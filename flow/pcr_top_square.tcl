source flow/pcr_top.tcl
set design pcr_top
set block_levels {pcr_slice_square}   ;# the lower slice of the near-square derivative

# FLOORPLAN
# Two rows of slices around a spine across the middle of the die, and a strip along the west edge for the clock
# root, the regional gates and the APB pins.
set floorplan_script flow/top_square_floorplan.tcl
set north_slices {u_slice_0 u_slice_1} ;# west to east, pins facing south
set south_slices {u_slice_2 u_slice_3} ;# west to east, mirrored so their pins face north
set west_strip 100.0
set placed_growth 1.12                ;# placed cells over synthesized, release 1.3.1's top
set spine_density 0.56                ;# placed cells over the spine's free area, release 1.3.1's
set die_area_limit 9.2e6              ;# um2, the top's die goal
set aspect_limit 1.25
# Fencing the tap receivers at 0.65 in the spine's west part overflowed global routing east of the fences (526%
# at 850 1397 um), so they are left free, and the strip is closed to the placer instead.
set tap_receivers {}                  ;# receivers fenced in the west part of the spine, tap A in its upper half
set tap_region_density 0.65
set fence_script flow/top_square_fences.tcl
set gate_corner 250.0                 ;# um of the strip's south end left to the gates and the trunk root
