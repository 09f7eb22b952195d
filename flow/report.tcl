proc port_sides {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
      bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
      left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
    set side bottom
    set nearest [dict get $gaps bottom]
    foreach {name gap} $gaps {
      if {$gap < $nearest} {
        set side $name
        set nearest $gap
      }
    }
    dict incr sides $side
  }
  return $sides
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $count $cells $macros $core_area]
}

# One line per setting, read by the floorplan checks.
proc write_floorplan_record {file} {
  set block [ord::get_db_block]
  lassign [area_figures] count cells macros core_area
  set out [open $file w]
  puts $out "level $::level"
  puts $out "die_um {[box_microns [$block getDieArea]]}"
  puts $out "core_um {[box_microns [$block getCoreArea]]}"
  puts $out "utilization_target $::utilization"
  puts $out [format "utilization %.4f" [utilization_now]]
  puts $out "routing_layers {$::min_routing_layer $::max_routing_layer}"
  puts $out "grid_layers {$::core_strap_layers}"
  puts $out "supply_pin_layer $::supply_pin_layer"
  puts $out "macro_halo_um $::macro_halo"
  puts $out "pin_sides {$::pin_sides}"
  puts $out "pins_per_side {[port_sides]}"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out "macro [$inst getName] [$master getName] [$inst getOrient] {[box_microns [$inst getBBox]]}"
    }
  }
  close $out
}

# Cells and macros over the core, with the footprints of hardened blocks taken off the core at the top.
proc utilization_now {} {
  lassign [area_figures] count cells macros core_area
  set block_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::blocks} {
      set box [$inst getBBox]
      set block_area [expr {$block_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  return [expr {($cells + $macros - $block_area) / ($core_area - $block_area)}]
}

proc report_stage {dir stage} {
  lassign [area_figures] count cells macros core_area
  set out [open $dir/$stage.summary w]
  puts $out "cells $count"
  puts $out [format "cell_area_um2 %.0f" $cells]
  puts $out [format "macro_area_um2 %.0f" $macros]
  puts $out [format "core_area_um2 %.0f" $core_area]
  puts $out [format "utilization %.4f" [utilization_now]]
  puts $out [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
  puts $out [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $out [format "hold_wns_ideal_clocks_ns %.3f" [sta::worst_slack -min]]
  close $out
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $dir/$stage.setup.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $dir/$stage.endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt
}
