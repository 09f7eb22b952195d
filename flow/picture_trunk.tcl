source flow/setup.tcl
source flow/report.tcl
source flow/top_clock.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# BRANCHES
# The regional gates and what each one reaches, found the way the trunk script names them.
set branches [core_branches]
set gates {}
dict for {branch fields} $branches {
  if {[dict exists $fields gate]} {
    dict set gates $branch [[dict get $fields gate] getInst]
  }
}
if {[dict size $gates] != 6} {
  error "expected six regional gates, found [dict size $gates]"
}

# TRUNK NETS
# From core_clk through the root buffer to the gates, and from each gate along the trunk buffers and pads,
# which all carry the core_ prefix, to the branch end. The ungated head (core_free) ends the root's own walk.
set trunk [dict create]
set cells [dict create]
proc walk {net branch} {
  dict set ::trunk [$net getName] $branch
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $::gate_master && [string match $::gate_pattern $name]} {
      set next_branch [lindex [dict keys [dict filter $::gates value $inst]] 0]
      dict set ::cells $name $next_branch
      walk [[$inst findITerm GCLK] getNet] $next_branch
    } elseif {[string match core_* $name] && [passes_clock $inst] && [output_net $inst] ne "NULL"} {
      set next_branch [expr {[string match core_free* $name] ? "ungated" : $branch}]
      dict set ::cells $name $next_branch
      walk [output_net $inst] $next_branch
    }
  }
}
walk [$block findNet core_clk] root

# The stats memories' clock pins sit below the tree that the tree builder made under the stats branch end;
# their path is traced back from each pin to the trunk.
set memory_pins {}
foreach iterm [dict get $branches stats sinks] {
  if {[[[$iterm getInst] getMaster] getName] ne $stats_master} {
    continue
  }
  lappend memory_pins $iterm
  set net [$iterm getNet]
  while {![dict exists $trunk [$net getName]]} {
    dict set trunk [$net getName] stats
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    dict set cells [$inst getName] stats
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}
set slice_pins {}
foreach slice [instances_of pcr_slice $slice_pattern] {
  set pin [$slice findITerm core_clk]
  if {![dict exists $trunk [[$pin getNet] getName]]} {
    error "the trunk does not reach [$slice getName]/core_clk"
  }
  lappend slice_pins $pin
}
set counts [dict create]
dict for {name branch} $trunk {
  dict incr counts $branch
}
puts "trunk nets by branch: $counts"
puts "memory clock pins: [llength $memory_pins], slice clock pins: [llength $slice_pins]"

# DRAWING
# Highlight group and colour of each part; the picture shows the spine and the foot of the slices, with room
# west of the die for the gate names.
set colors {
  root      {1 #ffff00}
  front_end {12 #ffc0cb}
  slice_0   {0 #00ff00}
  slice_1   {2 #00ffff}
  slice_2   {3 #ff00ff}
  slice_3   {8 #ffa500}
  stats     {4 #ff0000}
  ungated   {10 #bfff00}
}
set die_width [microns [[$block getDieArea] dx]]
set spine_top [lindex [box_microns [[lindex [instances_of pcr_slice $slice_pattern] 0] getBBox]] 1]

gui::show {
  foreach control {Layers/* Blockages/Placement Blockages/Routing Misc/Instances/Blockages Misc/Instances/Names
                   {Instances/Physical/Fill cell} Nets/Signal Nets/Clock Nets/Power Nets/Ground Tracks/Pref
                   {Tracks/Non Pref}} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Instances/StdCells/*" visible false
  dict for {name branch} $trunk {
    gui::highlight_net $name [lindex [dict get $colors $branch] 0]
  }
  dict for {name branch} $cells {
    gui::highlight_inst $name [lindex [dict get $colors $branch] 0]
  }

  # Gate names west of the die, stacked in the column's own order from the south.
  set order [lsort -real -index 1 [lmap {branch gate} $gates {
    list $branch [lindex [box_microns [$gate getBBox]] 1]
  }]]
  set column_y [expr {([lindex $order 0 1] + [lindex $order end 1]) / 2}]
  set y [expr {$column_y - 2.5 * 36}]
  foreach entry $order {
    set branch [lindex $entry 0]
    set gate [dict get $gates $branch]
    add_label -position [list -20 $y] -anchor "right center" -color [lindex [dict get $colors $branch] 1] -size 15 \
      "$branch \u25b6"
    set y [expr {$y + 36}]
  }
  add_label -position [list -20 $y] -anchor "right center" -color white -size 15 "regional gates"

  foreach pin $slice_pins {
    lassign [$pin getAvgXY] found x y
    add_label -position [list [microns $x] [expr {$spine_top + 20}]] -anchor "bottom center" -color white -size 15 \
      "[[$pin getInst] getName]/core_clk"
  }
  foreach pin $memory_pins {
    lassign [$pin getAvgXY] found x y
    lappend memory_xs [microns $x]
    add_label -position [list [microns $x] [microns $y]] -anchor "top center" -color #ff0000 -size 15 "\u25b2"
  }
  add_label -position [list [expr {([tcl::mathfunc::min {*}$memory_xs] + [tcl::mathfunc::max {*}$memory_xs]) / 2}] \
    [expr {$spine_top / 4}]] -anchor center -color white -size 15 \
    "\u25b2 stats SRAM clock pins, A_CLK and B_CLK of [llength [lsort -unique [lmap pin $memory_pins {[$pin getInst] getName}]]] SRAMs"
  add_label -position {0 -40} -anchor "top left" -color white -size 15 "\u25b2 core_clk"

  # Legend along the foot of the slices.
  set x 200
  dict for {branch style} $colors {
    add_label -position [list $x [expr {$spine_top + 140}]] -anchor "left center" -color [lindex $style 1] -size 20 \
      "\u25a0 $branch"
    set x [expr {$x + 520}]
  }

  save_image -area [list -420 -100 [expr {$die_width + 10}] [expr {$spine_top + 190}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
