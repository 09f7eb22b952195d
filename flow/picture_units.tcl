source flow/setup.tcl
source flow/report.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# UNITS
# Highlight group, color of that group, legend text and instance name prefixes, west to east.
set units {
  tap_a     0  #00ff00 {tap receiver A}             {u_tap_rx_a.}
  tap_b     1  #ffff00 {tap receiver B}             {u_tap_rx_b.}
  signature 2  #00ffff {signature units}            {u_signature_a. u_signature_b.}
  dispatch  3  #ff00ff {dispatcher}                 {u_dispatch.}
  clkctl    4  #ff0000 {clock control, gate column} {u_clkctl.}
  apb       7  #0000ff {APB bridge and registers}   {u_apb. u_regs.}
  stats     8  #ffa500 {statistics and SRAMs}       {u_stats.}
  record    12 #ffc0cb {record}                     {u_record.}
}

proc unit_of_name {name} {
  foreach {unit group color text prefixes} $::units {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Synthesis keeps hierarchical names on registers and the cells it was told to keep, while the logic between
# them gets flat names (_12345_). Such a cell joins the unit that most of its signal neighbours belong to,
# in rounds, so a unit's logic is coloured with its registers. Clock nets and nets of more than 40 pins
# don't vote, which leaves clock trees, trunk buffers and pads uncoloured.
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  if {$unit ne ""} {
    dict set unit_of [$inst getName] $unit
  } elseif {![$master isBlock]} {
    lappend open $inst
  }
}
puts "cells named after a unit: [dict size $unit_of], others: [llength $open]"

foreach round {1 2 3 4 5 6 7 8} {
  set decided {}
  set left {}
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      set unit [unit_of_name [$net getName]]
      if {$unit ne ""} {
        dict incr votes $unit 2
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $unit_of $name]} {
          dict incr votes [dict get $unit_of $name]
        }
      }
    }
    if {[dict size $votes]} {
      lappend decided [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  dict for {name unit} $decided {
    dict set unit_of $name $unit
  }
  puts "round $round: [expr {[llength $decided] / 2}] cells joined a unit, [llength $left] open"
  set open $left
  if {$decided eq ""} {
    break
  }
}

set members [dict create]
dict for {name unit} $unit_of {
  dict lappend members $unit $name
}

# LABEL PLACES
# Each name prefix is labelled where its own cells are densest, on a grid of 80 um squares.
proc densest_place {prefix} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict incr counts "[expr {int([microns $x] / 80)}] [expr {int([microns $y] / 80)}]"
    }
  }
  set best ""
  set most 0
  dict for {square count} $counts {
    lassign $square column row
    set sum 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set near "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $counts $near]} {
          incr sum [dict get $counts $near]
        }
      }
    }
    if {$sum > $most} {
      set most $sum
      set best [list [expr {($column + 0.5) * 80}] [expr {($row + 0.5) * 80}]]
    }
  }
  return $best
}

set slices [instances_of pcr_slice $slice_pattern]
set memories [instances_of $stats_master $stats_pattern]
set gates [instances_of $gate_master $gate_pattern]
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
set column_x [tcl::mathfunc::min {*}[lmap gate $gates {lindex [box_microns [$gate getBBox]] 0}]]

# DRAWING
# The picture reaches 100 um below the die, where the gate column is named.
gui::show {
  foreach control {Layers/* Blockages/Placement Blockages/Routing Misc/Instances/Blockages Misc/Instances/Names
                   {Instances/Physical/Fill cell} Nets/Signal Nets/Clock Nets/Power Nets/Ground Tracks/Pref
                   {Tracks/Non Pref}} {
    gui::set_display_controls $control visible false
  }

  foreach {unit group color text prefixes} $units {
    foreach name [dict get $members $unit] {
      gui::highlight_inst $name $group
    }
    puts [format "%-10s %6d cells" $unit [llength [dict get $members $unit]]]
  }

  # A label that would cover an earlier one moves down by a line.
  set placed {}
  foreach {unit group color text prefixes} $units {
    foreach prefix $prefixes {
      set place [densest_place $prefix]
      if {$place eq ""} {
        continue
      }
      lassign $place x y
      set x [expr {min(max($x, 120), $die_width - 120)}]
      foreach other $placed {
        lassign $other other_x other_y
        if {abs($x - $other_x) < 260 && abs($y - $other_y) < 30} {
          set y [expr {$other_y - 40}]
        }
      }
      lappend placed [list $x $y]
      add_label -position [list $x $y] -anchor center -color white -size 17 [string trimright $prefix .]
    }
  }
  foreach memory $memories {
    lassign [box_microns [$memory getBBox]] x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center -color white \
      -size 15 [string map {u_stats. "" .u_macro ""} [$memory getName]]
  }
  foreach slice $slices {
    lassign [box_microns [$slice getBBox]] x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$y1 - 50}]] -anchor "top center" -color white \
      -size 26 "[$slice getName] ([[$slice getMaster] getName])"
  }
  add_label -position [list $column_x -12] -anchor "top left" -color #ff0000 -size 20 \
    "\u25b2 gate column: [llength $gates] regional gates of u_clkctl"

  # Legend in the free area of the first two slices.
  set x [expr {[lindex [box_microns [[lindex $slices 0] getBBox]] 0] + 50}]
  set y [expr {$die_height - 250}]
  foreach {unit group color text prefixes} $units {
    add_label -position [list $x $y] -anchor "left center" -color $color -size 24 "\u25a0"
    add_label -position [list [expr {$x + 60}] $y] -anchor "left center" -color white -size 20 \
      "$text ([join [lmap prefix $prefixes {string trimright $prefix .}] {, }])"
    set y [expr {$y - 65}]
  }
  add_label -position [list $x $y] -anchor "left center" -color #a0a0a0 -size 24 "\u25a1"
  add_label -position [list [expr {$x + 60}] $y] -anchor "left center" -color white -size 20 \
    "grey: clock trees, trunk, port buffers and padding"
  set y [expr {$y - 90}]
  add_label -position [list $x $y] -anchor "left center" -color #a0a0a0 -size 16 \
    "Registers by name prefix; unnamed logic joins the unit of most of its neighbours."

  save_image -area [list -10 -100 [expr {$die_width + 10}] [expr {$die_height + 10}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
