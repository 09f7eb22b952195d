set site_width 0.48
set row_height 3.78
set slices [instances_of pcr_slice $slice_pattern]
set stats [instances_of $stats_master $stats_pattern]
if {[llength $slices] != 4 || [llength $stats] != 3} {
  error "expected four slices and three stats memories, found [llength $slices] and [llength $stats]"
}
set block [ord::get_db_block]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set stats_width [microns [[[lindex $stats 0] getMaster] getWidth]]
set stats_height [microns [[[lindex $stats 0] getMaster] getHeight]]

# OUTLINE
# The spine is as high as the larger of two needs: the top's own cells and memories at the target utilization,
# counted over everything outside the slices as in the first chip, and room for the placed cells at release
# 1.3.1's spine density, since the strip and the channel hold almost no cells.
set channel_width [snap $channel $site_width]
set strip_width [snap $west_strip $site_width]
set core_width [expr {$strip_width + 2 * $slice_width + $channel_width}]
set own_area [expr {$cell_area + $macro_area - 4 * $slice_width * $slice_height}]
set outside_slices [expr {($strip_width + $channel_width) * 2 * $slice_height}]
set spine_needed [expr {($own_area / $utilization - $outside_slices) / $core_width}]
set memory_gap [snap [expr {2 * $macro_halo}] $site_width]
set memory_row_width [expr {3 * $stats_width + 2 * $memory_gap}]
set memory_block [expr {($memory_row_width + 2 * $macro_halo) * ($stats_height + 2 * $macro_halo)}]
set spine_room [expr {($cell_area * $placed_growth / $spine_density + $memory_block) / $core_width + 2 * $macro_halo}]
set spine [expr {ceil(max($spine_needed, $spine_room, $spine_least) / $row_height) * $row_height}]
puts [format "spine: %.1f um at the utilization target, %.1f um for placement room, %.1f um used" \
  $spine_needed $spine_room $spine]
set core_height [expr {2 * $slice_height + $spine}]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin 0.42]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect_found [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "die: %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] $aspect_found]
if {$die_width * $die_height > $die_area_limit || $aspect_found > $aspect_limit} {
  error "the outline breaks the die goal of $die_area_limit um2 or the aspect limit of $aspect_limit"
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# SLICES
set spine_south [expr {$margin_y + $slice_height}]
set spine_north [expr {$spine_south + $spine}]
set column_west [list [expr {$margin_x + $strip_width}] [expr {$margin_x + $strip_width + $slice_width + $channel_width}]]
foreach name $north_slices x $column_west {
  place_macro -macro_name $name -location [list $x $spine_north] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach name $south_slices x $column_west {
  place_macro -macro_name $name -location [list $x $margin_y] -orientation MX -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# STATS MEMORIES
# Side by side across the middle of the spine's east part, pins up toward the stats logic band.
set core_east [expr {$margin_x + $core_width}]
set memory_west [snap [expr {$core_east - $stats_east_band - $memory_row_width}] $site_width]
set memory_y [expr {$spine_south + round(($spine - $stats_height) / 2 / $row_height) * $row_height}]
foreach memory $stats {
  place_macro -macro_name [$memory getName] -location [list $memory_west $memory_y] -orientation $stats_orientation -exact
  $memory setPlacementStatus FIRM
  set memory_west [snap [expr {$memory_west + $stats_width + $memory_gap}] $site_width]
}
set memory_row_west [expr {$core_east - $stats_east_band - $memory_row_width}]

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

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

# The core clock enters at the southwest corner, beside the trunk's gates, with the controls just above it.
place_pin -pin_name core_clk -layer Metal3 -location [list 0 [expr {$margin_y + 10}]] -force_to_die_boundary
set_io_pin_constraint -region left:[span [expr {$margin_y + 20}] [expr {$margin_y + 200}]] \
  -pin_names {core_rst_n scan_en scan_mode}

# Taps on the west edge of the spine, tap A on the upper half beside its fenced receiver, and records on its east edge.
set spine_middle [expr {$spine_south + $spine / 2}]
set_io_pin_constraint -region left:[span [expr {$spine_middle + 5}] [expr {$spine_north - 10}]] -pin_names [concat \
  [ports_matching {tap_a_*}] [bit_range scan_in 10 10] [bit_range scan_out 10 10]]
set_io_pin_constraint -region left:[span [expr {$spine_south + 10}] [expr {$spine_middle - 5}]] -pin_names [concat \
  [ports_matching {tap_b_*}] [bit_range scan_in 11 11] [bit_range scan_out 11 11]]
set_io_pin_constraint -region right:[span [expr {$spine_south + 20}] [expr {$spine_north - 20}]] \
  -pin_names [ports_matching {rec_*}]

# APB at the head of the west strip.
set_io_pin_constraint -region top:[span [expr {$margin_x + 2}] [expr {$margin_x + $strip_width - 2}]] -pin_names [concat \
  [ports_matching {pclk presetn apb_*}] [bit_range scan_in 12 12] [bit_range scan_out 12 12]]

# Chains of the slices and the spine's core on the west edge along the south row.
set_io_pin_constraint -region left:[span [expr {$margin_y + 220}] [expr {$spine_south - 20}]] -pin_names [concat \
  [bit_range scan_in 0 9] [bit_range scan_out 0 9]]
