set site_width 0.48
set row_height 3.78
set slices [instances_of pcr_slice $slice_pattern]
set stats [instances_of $stats_master $stats_pattern]
if {[llength $slices] != 4 || [llength $stats] != 3} {
  error "expected four slices and three stats memories, found [llength $slices] and [llength $stats]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set stats_width [microns [[[lindex $stats 0] getMaster] getWidth]]
set stats_height [microns [[[lindex $stats 0] getMaster] getHeight]]

# OUTLINE
# The slices fill the north edge with plain channels between them. The spine under them is as high as the
# top's own cells and the stats memories need at the target utilization, counted without the slice footprints.
set channel_width [snap $channel $site_width]
set core_width [expr {4 * $slice_width + 3 * $channel_width}]
set own_area [expr {$cell_area + $macro_area - 4 * $slice_width * $slice_height}]
set spine_needed [expr {($own_area / $utilization - 3 * $channel_width * $slice_height) / $core_width}]
set spine [expr {ceil(max($spine_needed, $spine_least) / $row_height) * $row_height}]
puts [format "spine: %.1f um needed, %.1f um used" $spine_needed $spine]
set core_height [expr {$slice_height + $spine}]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin 0.42]
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]
set spine_north [expr {$margin_y + $spine}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_east + $margin_x}] [expr {$core_north + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_east $core_north]
make_routing_tracks

# SLICES
# West to east in instance order, flush with the north edge of the core.
set slice_west {}
foreach slice $slices {
  set x [expr {$margin_x + [llength $slice_west] * ($slice_width + $channel_width)}]
  lappend slice_west $x
  place_macro -macro_name [$slice getName] -location [list $x $spine_north] -orientation $slice_orientation -exact
  $slice setPlacementStatus FIRM
}

# STATS MEMORIES
# Side by side on the south edge of the spine's east half, pins up toward the stats logic band.
set memory_gap [snap [expr {2 * $macro_halo}] $site_width]
set memory_row_width [expr {3 * $stats_width + 2 * $memory_gap}]
set memory_west [snap [expr {$core_east - $stats_east_band - $memory_row_width}] $site_width]
foreach memory $stats {
  place_macro -macro_name [$memory getName] -location [list $memory_west $margin_y] -orientation $stats_orientation -exact
  $memory setPlacementStatus FIRM
  set memory_west [snap [expr {$memory_west + $stats_width + $memory_gap}] $site_width]
}

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc bit_range {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The core clock enters at the southwest corner, beside the trunk's gates.
place_pin -pin_name core_clk -layer Metal3 -location [list 0 [expr {$margin_y + 10}]] -force_to_die_boundary

# Taps come in on the west edge of the spine and records leave on its east edge.
set spine_span [format "%.2f-%.2f" [expr {$margin_y + 20}] [expr {$spine_north - 10}]]
set_io_pin_constraint -region left:$spine_span -pin_names [concat \
  [ports_matching {tap_a_* tap_b_*}] [bit_range scan_in 10 11] [bit_range scan_out 10 11]]
set_io_pin_constraint -region right:$spine_span -pin_names [ports_matching {rec_*}]

# APB at the heads of the two channels beside u_slice_1: requests west of it, read data and response east.
set west_channel [format "%.2f-%.2f" [expr {[lindex $slice_west 0] + $slice_width}] [lindex $slice_west 1]]
set east_channel [format "%.2f-%.2f" [expr {[lindex $slice_west 1] + $slice_width}] [lindex $slice_west 2]]
set_io_pin_constraint -region top:$west_channel -pin_names [ports_matching {pclk presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_io_pin_constraint -region top:$east_channel -pin_names [concat \
  [ports_matching {apb_prdata* apb_pready apb_pslverr}] [bit_range scan_in 12 12] [bit_range scan_out 12 12]]

# Controls beside the clock, and the chains of the slices and the spine's core on the south edge west of the memories.
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" 20.0 200.0] -pin_names {core_rst_n scan_en scan_mode}
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" 220.0 [expr {[lindex $slice_west 2] - 20}]] -pin_names [concat \
  [bit_range scan_in 0 9] [bit_range scan_out 0 9]]
