# TAP RECEIVERS
# Each receiver is fenced in the west part of the spine, on the half where its pins are, wide enough for its
# cells at the fence density. Its repair and clock buffers join no fence. The fences follow the scan swap,
# which makes the flops anew.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set half_height [expr {$spine / 2 - $macro_halo}]
set fence_rows [list [expr {$spine_south + $spine / 2}] [expr {$spine_south + $macro_halo}]]
foreach receiver $tap_receivers y0 [lrange $fence_rows 0 [expr {[llength $tap_receivers] - 1}]] {
  set area 0.0
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $receiver.* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      lappend members $inst
    }
  }
  set width [snap [expr {$area * $placed_growth / $tap_region_density / $half_height}] $site_width]
  set x0 [expr {$margin_x + $strip_width}]
  set region [odb::dbRegion_create $block ${receiver}_region]
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round(($x0 + $width) * $units)}] [expr {round(($y0 + $half_height) * $units)}]
  set group [odb::dbGroup_create $region ${receiver}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s: %d cells fenced in %.1f x %.1f um at %.1f %.1f" $receiver [llength $members] $width $half_height $x0 $y0]
}

# WEST STRIP
# The strip's rows are for the trunk, the gates and their enable logic at its south end. The global placer is
# kept out of the rest, where it spilled receiver flops 800 um from their pins.
set strip_west [expr {round($margin_x * $units)}]
set strip_east [expr {round(($margin_x + $strip_width) * $units)}]
foreach {y0 y1} [list [expr {$margin_y + $gate_corner}] $spine_south $spine_north [expr {$margin_y + $core_height}]] {
  set blockage [odb::dbBlockage_create $block $strip_west [expr {round($y0 * $units)}] $strip_east [expr {round($y1 * $units)}]]
  $blockage setSoft
}
