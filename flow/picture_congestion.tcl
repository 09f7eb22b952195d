source flow/setup.tcl
source flow/report.tcl
read_libraries
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
read_constraints
set_propagated_clock [all_clocks]
set_wire_values

# GLOBAL ROUTE
# The routed wires are dropped, so the global router sees the final placement as the routing stage does, with
# that stage's layers and layer adjustments.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set picture_dir [file dirname $::env(PICTURE_PNG)]
global_route -congestion_report_file $picture_dir/congestion.rpt -verbose

# HOT SPOTS
# Gcells of the spine and channels at 95% or more, clear of the slices and memories, scored by how many such
# gcells lie within 30 um. The five best, at least 300 um apart, are marked.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_microns [$inst getBBox]]
  }
}

proc touches_macro {x0 y0 x1 y1} {
  foreach box $::macros {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$x1 > $macro_x0 && $x0 < $macro_x1 && $y1 > $macro_y0 && $y0 < $macro_y1} {
      return 1
    }
  }
  return 0
}

gui::show {
  gui::dump_heatmap Routing $picture_dir/congestion.csv
} false
set file [open $picture_dir/congestion.csv]
gets $file
set hot {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$value >= 95 && ![touches_macro $x0 $y0 $x1 $y1]} {
    lappend hot [list $x $y $value]
  }
}
close $file
set scored {}
foreach cell $hot {
  lassign $cell x y value
  set near 0
  foreach other $hot {
    if {abs([lindex $other 0] - $x) <= 30 && abs([lindex $other 1] - $y) <= 30} {
      incr near
    }
  }
  lappend scored [list $x $y $value $near]
}
set spots {}
foreach cell [lsort -integer -decreasing -index 3 $scored] {
  lassign $cell x y value near
  set apart 1
  foreach spot $spots {
    if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < 300} {
      set apart 0
    }
  }
  if {$apart} {
    lappend spots $cell
  }
  if {[llength $spots] == 5} {
    break
  }
}
puts "gcells at 95% or more outside the macros: [llength $hot]"
foreach spot $spots {
  puts [format "hot spot at %.0f %.0f um: %.0f%%, %d such gcells within 30 um" {*}$spot]
}

# DRAWING
set die_width [microns [[$block getDieArea] dx]]
set spine_top [lindex [box_microns [[lindex [instances_of pcr_slice $slice_pattern] 0] getBBox]] 1]

# The picture ends 300 um into the slices, which the top cannot route over; the hot spot search above covers
# the whole die.
gui::show {
  foreach control {Layers/* Blockages/Placement Blockages/Routing Misc/Instances/Blockages Misc/Instances/Names
                   {Instances/Physical/Fill cell} Instances/StdCells/* Nets/Signal Nets/Clock Nets/Power
                   Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1

  foreach slice [instances_of pcr_slice $slice_pattern] {
    lassign [box_microns [$slice getBBox]] x0 y0 x1 y1
    add_label -position [list [expr {$x0 + 40}] [expr {$y0 + 150}]] -anchor "left center" -color white -size 18 \
      "[$slice getName], obstructed"
  }
  set index 1
  foreach spot $spots {
    lassign $spot x y value near
    add_label -position [list $x [expr {$y + 8}]] -anchor "bottom center" -color white -size 17 "\u25bc$index"
    incr index
  }
  add_label -position [list 0 -15] -anchor "top left" -color white -size 15 \
    "Gcell usage over capacity, all layers, from a global route of the final placement (Metal2 to TopMetal1,\
 the routing stage's layer adjustments)"
  add_label -position [list 0 -62] -anchor "top left" -color white -size 15 \
    "\u25bc: densest clusters of gcells at 95% or more clear of the slices and memories"

  save_image -area [list -10 -120 [expr {$die_width + 10}] [expr {$spine_top + 300}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
