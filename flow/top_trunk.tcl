set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc move_to {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Inserts one buffer after the driver of a net and returns the new cell and the net that it drives.
proc buffer_after {net_name cell x y name} {
  set buffer [insert_buffer -buffer_cell $cell -net $net_name -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  return [list $inst [[$inst findITerm X] getNet]]
}

# REGIONAL GATES
# Each gate is named after what its output reaches: a slice, the stats memories or else the front end.
set gates [instances_of $gate_master $gate_pattern]
if {[llength $gates] != 6} {
  error "expected six regional gates, found [llength $gates]"
}
set branches {}
foreach gate $gates {
  set branch front_end
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $blocks} {
      set branch [string map {u_ ""} [[$iterm getInst] getName]]
    } elseif {[$master getName] eq $stats_master} {
      set branch stats
    }
  }
  if {[dict exists $branches $branch]} {
    error "two regional gates drive $branch"
  }
  dict set branches $branch gate $gate
}
set branch_order [lsort [dict keys $branches]]
puts "regional gates: $branch_order"

# ENABLE LOGIC
# The gate column stands beside the clock pin. Each gate's enable register, and any inverter or buffer between
# it and the gate, is placed in the same row pair east of the gate, so the enable path stays a short wire.
lassign $gate_origin gate_x gate_y
set slot 0
foreach branch $branch_order {
  set gate [dict get $branches $branch gate]
  set y [expr {$gate_y + $slot * $gate_pitch}]
  move_to $gate $gate_x $y
  set x [expr {$gate_x + 10.0}]
  set net [[$gate findITerm GATE] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    move_to $inst $x $y
    set x [expr {$x + 10.0}]
    if {[[$inst getMaster] isSequential]} {
      dict set branches $branch enable $inst
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "the enable of $branch passes [[$inst getMaster] getName], which is not a buffer or an inverter"
    }
    set net [lindex $inputs 0]
  }
  puts [format "%s: gate at %.1f %.1f, enable register %s" $branch $gate_x $y [[dict get $branches $branch enable] getName]]
  incr slot
}

# ROOT
# One strong buffer beside the pin drives the six gates and the head of the ungated branch.
set clock_pin [$block findBTerm core_clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign [buffer_after core_clk $trunk_buffer 6.0 $pin_y core_root] root_buffer trunk_net
set trunk_cells [list $root_buffer]
set trunk_nets [list $trunk_net [[$root_buffer findITerm A] getNet]]

# UNGATED BRANCH
# The bucket timer, the synchronizers and the six enable registers run on the ungated clock. They get a branch
# of their own, so the tree below it can be padded to the common target like the gated ones.
set free_pins {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $gate_master} {
    lappend free_pins [get_full_name [sta::db_to_sta_pin $iterm]]
  }
}
set head [insert_buffer -buffer_cell $trunk_buffer -load_pins $free_pins \
  -location [list [expr {$gate_x + 40.0}] $gate_y] -buffer_name core_free -net_name core_free]
set head [$block findInst [get_full_name $head]]
lappend trunk_cells $head
dict set branches ungated end [[$head findITerm X] getNet]
puts "ungated: [llength $free_pins] registers"

# GATED BRANCHES
# A branch climbs from its gate to its lane and runs east along it with a buffer every trunk step. A slice
# branch ends in a buffer just below the slice's clock pin. The stats and front-end branches end at the middle
# of their registers, where the tree builder takes over.
foreach branch $branch_order {
  set gate [dict get $branches $branch gate]
  set gclk [[$gate findITerm GCLK] getNet]
  lassign [list [microns [[$gate getBBox] xMax]] [microns [[$gate getBBox] yMin]]] start_x start_y
  set xs {}
  set ys {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
  }
  set end_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set end_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  # A slice's lane runs outside its pin edge: below a slice in R0, above a mirrored one.
  if {[string match slice_* $branch]} {
    set slice [$block findInst u_$branch]
    if {[$slice getOrient] eq "MX"} {
      set end_y [expr {[microns [[$slice getBBox] yMax]] + $slice_lane}]
    } else {
      set end_y [expr {[microns [[$slice getBBox] yMin]] - $slice_lane}]
    }
  }

  # Buffers every trunk step along the climb to the lane and the run east, the last one at the branch end.
  set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $gclk
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set climb [expr {abs($end_y - $start_y)}]
    if {$along <= $climb} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $climb)}]
      set y $end_y
    }
    lassign [buffer_after [$net getName] $trunk_buffer $x $y core_${branch}_$index] buffer net
    lappend cells $buffer
  }
  foreach buffer $cells {
    lappend trunk_nets [[$buffer findITerm A] getNet]
  }
  lappend trunk_cells {*}$cells
  dict set branches $branch end $net
  puts [format "%s: %d buffers over %.0f um to %.0f %.0f" $branch $count $length $end_x $end_y]
}

# Slice branches end on the slice's clock pin, so their last net belongs to the trunk as well.
foreach branch $branch_order {
  if {[string match slice_* $branch]} {
    lappend trunk_nets [dict get $branches $branch end]
  }
}
