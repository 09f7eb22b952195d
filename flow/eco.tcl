source flow/stage.tcl
source flow/top_clock.tcl
set dir $build/final
source $::env(ECO_PLAN)

set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set port_buffer sg13g2_buf_1          ;# as on the other record outputs
set leaf_fanout 8                     ;# the kit's fanout limit, clock leaves included
set spread_rounds 30

# SLICE VIEWS
foreach corner_name $repair_corners {
  foreach block_name $blocks {
    read_liberty -corner $corner_name build/$block_name/$block_views/${block_name}_$corner_name.lib
  }
}
open_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  lappend ::added $inst
  return $inst
}

# Nets whose pins change are routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# FILL
# The fill of the frozen layout is recorded and taken out, so that the new cells find free sites. It goes back in
# under its own names wherever the new cells leave it room.
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    lappend fills [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
puts "fill cells taken out: [llength $fills]"

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set added {}
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Frozen cells that moved or changed cell since the start, which the stage must not allow.
proc check_frozen {where} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_place $name] &&
        [dict get $::start_place $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    foreach name [lrange $moved 0 4] {
      set inst [[ord::get_db_block] findInst $name]
      puts "moved: $name [dict get $::start_place $name] -> [$inst getLocation] [[$inst getMaster] getName] [$inst isDoNotTouch]"
    }
    error "$where: [llength $moved] frozen cells moved or resized, such as [lrange $moved 0 4]"
  }
}
step opened

# REMOVED CELLS
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "cells removed: [llength $eco_removed]"

# NEW REGISTERS AND CELLS
# Registers become scan flops at once, as the frozen flow's scan replacement made them.
set q_net [dict create]
foreach flop $eco_flops {
  lassign $flop name master gate
  set inst [new_inst [dict get $scan_masters $master] $name]
  regexp {^(.*)\$[^$]*$} $name whole base
  set net [new_net $base]
  [$inst findITerm Q] connect $net
  dict set q_net "$name/Q" $net
}
set cell_net [dict create]
foreach cell $eco_cells {
  lassign $cell name master output inputs
  set inst [new_inst $master $name]
  set net [new_net ${name}_[string tolower $output]]
  [$inst findITerm $output] connect $net
  dict set cell_net $name $net
}

# PLACES
# Each new cell starts at the mean of what it connects to: frozen cells stay where they are and new ones are
# spread in rounds. Legalization then puts them on free sites near there.
set links [dict create]
proc link {a b} {
  dict lappend ::links $a $b
  if {[string index $b 0] eq "@"} {
    return
  }
  dict lappend ::links $b $a
}
proc source_node {kind value} {
  switch $kind {
    cell {return $value}
    new {return [lindex [split $value /] 0]}
    old {
      set place [driver_place [find_net [lindex $value 0]]]
      return [expr {$place eq "" ? "" : "@$place"}]
    }
  }
}
foreach cell $eco_cells {
  lassign $cell name master output inputs
  foreach input $inputs {
    lassign $input pin kind value
    set node [source_node $kind $value]
    if {$node ne ""} {
      link $name $node
    }
  }
}
foreach connection $eco_connections {
  lassign $connection name pin kind value old_net
  set node [source_node $kind $value]
  if {$node eq ""} {
    continue
  }
  if {$name eq "port"} {
    set place [driver_place [find_net $pin]]
    if {$place eq ""} {
      set bterm [$block findBTerm $pin]
      lassign [$bterm getFirstPinLocation] found x y
      set place [list $x $y]
    }
    link port:$pin "@$place"
    link port:$pin $node
  } elseif {[dict exists $start_status $name]} {
    if {[string index $node 0] ne "@"} {
      link $node "@[center [find_inst $name]]"
    }
  } else {
    link $name $node
  }
}
# New registers are drawn to the frozen registers that they join, with three times the weight of a net. The
# threshold register goes beside the record unit, whose compare reads it in every cycle, and its write from the
# register block takes the long way instead, where the cycle is nearly free.
set register_anchors {
  u_regs.delay_alarm_q* u_record.*
  u_record.* u_record.*
  u_regs.alarm_rdata_q* u_regs.rdata_q*
  u_regs.alarm_read_q* u_regs.rdata_q*
  u_regs.alarms_q* u_regs.u_count_records.*
  u_regs.alarm_q* u_regs.record_q*
  u_clkctl.u_sync_presetn.* u_clkctl.u_reset_sync_apb.*
}
proc anchor_of {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [[$inst getMaster] isSequential]
        && [string match $pattern [$inst getName]]} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no frozen register matches $pattern"
  }
  return "@[expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]"
}
foreach flop $eco_flops {
  set name [lindex $flop 0]
  foreach {pattern anchor} $register_anchors {
    if {[string match $pattern $name]} {
      set where [anchor_of $anchor]
      foreach weight {1 2 3} {
        link $name $where
      }
      break
    }
  }
}

set place [dict create]
foreach inst $added {
  dict set place [$inst getName] ""
}
dict for {node neighbours} $links {
  if {[string match port:* $node]} {
    dict set place $node ""
  }
}
for {set round 0} {$round < $spread_rounds} {incr round} {
  set next [dict create]
  dict for {node where} $place {
    set xs {}
    set ys {}
    foreach neighbour [expr {[dict exists $links $node] ? [dict get $links $node] : {}}] {
      if {[string index $neighbour 0] eq "@"} {
        lassign [string range $neighbour 1 end] x y
      } elseif {[dict exists $place $neighbour] && [dict get $place $neighbour] ne ""} {
        lassign [dict get $place $neighbour] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set next $node [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      dict set next $node [dict get $place $node]
    }
  }
  set place $next
}
foreach inst $added {
  set where [dict get $place [$inst getName]]
  if {$where eq ""} {
    error "no place found for [$inst getName]"
  }
  $inst setLocation {*}$where
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# Where several frozen nets compute the same, as along a buffer tree, the nearest one with a free load is taken.
# A net that feeds more buffers or a slice is passed over while a leaf net will do, because a load added there
# slows every path behind it, such as the reset of the far slices.
proc pick_net {candidates near} {
  set best ""
  set best_distance 0
  foreach name $candidates {
    set net [find_net $name]
    set loads 0
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [passes_clock $load]} {
          set trunk 1
        }
      }
    }
    set where [driver_place $net]
    set cost [expr {$where eq "" ? 1e12 : [distance $where $near]}]
    if {$loads >= $::leaf_fanout} {
      set cost [expr {$cost + 1e9}]
    }
    if {$trunk} {
      set cost [expr {$cost + 1e8}]
    }
    if {$best eq "" || $cost < $best_distance} {
      set best $net
      set best_distance $cost
    }
  }
  return $best
}
proc source_net {kind value near} {
  switch $kind {
    cell {return [dict get $::cell_net $value]}
    new {return [dict get $::q_net $value]}
    old {return [pick_net $value $near]}
  }
}
foreach cell $eco_cells {
  lassign $cell name master output inputs
  set inst [find_inst $name]
  foreach input $inputs {
    lassign $input pin kind value
    set net [source_net $kind $value [center $inst]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
set port_buffers 0
foreach connection $eco_connections {
  lassign $connection name pin kind value old_net
  if {$name eq "port"} {
    set port_net [find_net $pin]
    set buffer [new_inst $port_buffer eco_port_buffer_$port_buffers]
    incr port_buffers
    set where [dict get $place port:$pin]
    $buffer setLocation {*}$where
    $buffer setPlacementStatus PLACED
    set net [source_net $kind $value $where]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    touch $net
    touch $port_net
    continue
  }
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set net [source_net $kind $value [center $inst]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
puts "new cells [llength $eco_cells], new registers [llength $eco_flops], port buffers $port_buffers,\
  endpoints connected [llength $eco_connections]"
step connected

# CLOCKS
# A new register joins a leaf of the tree of its own regional gate, the nearest one with a free load. Where no
# such leaf is near, registers are taken eight at a time onto a new leaf buffer, of the same cell as the leaves
# beside it, hung on the nearest net of the level above that has a free load. A new leaf takes only registers
# near its first one, so that its wire stays as short as the leaves around it.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set leaf_reach 40.0                   ;# microns from a register to a leaf it may join
set leaf_span 80.0                    ;# microns from the first register of a new leaf to the others
set branches [core_branches]
set clock_groups [dict create]
foreach flop $eco_flops {
  lassign $flop name master gate
  dict lappend clock_groups $gate $name
}
set clock_leaves 0
set scan_groups {}
dict for {gate names} $clock_groups {
  if {$gate eq "port"} {
    set sinks [dict get $branches ungated sinks]
  } else {
    set sinks [sinks_of [[[find_inst $gate] findITerm GCLK] getNet]]
  }
  set registers {}
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "no scan register behind $gate"
  }
  set waiting {}
  foreach name $names {
    set inst [find_inst $name]
    set here [center $inst]
    set best ""
    set best_distance 0
    foreach register $registers {
      set leaf [[$register findITerm CLK] getNet]
      set far [distance $here [center $register]]
      if {[load_count $leaf] < $leaf_fanout && ($best eq "" || $far < $best_distance)} {
        set best $leaf
        set best_distance $far
      }
    }
    if {$best ne "" && $best_distance <= [dbu $leaf_reach]} {
      [$inst findITerm CLK] connect $best
      touch $best
    } else {
      lappend waiting $inst
    }
  }
  while {[llength $waiting]} {
    set first [lindex [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $waiting] 0]
    set order [lsort -command [list apply {{here a b} {
      expr {[distance [center $a] $here] - [distance [center $b] $here]}
    }} [center $first]] $waiting]
    set group {}
    set waiting {}
    foreach inst $order {
      if {[llength $group] < $leaf_fanout && [distance [center $inst] [center $first]] <= [dbu $leaf_span]} {
        lappend group $inst
      } else {
        lappend waiting $inst
      }
    }
    set xs [lmap inst $group {lindex [center $inst] 0}]
    set ys [lmap inst $group {lindex [center $inst] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set parent ""
    set parent_distance 0
    set leaf_master ""
    foreach register $registers {
      set leaf_driver [driver_inst [[$register findITerm CLK] getNet]]
      if {$leaf_driver eq "" || ![passes_clock $leaf_driver]} {
        continue
      }
      set upper [[$leaf_driver findITerm A] getNet]
      set far [distance $middle [center $leaf_driver]]
      if {[load_count $upper] < $leaf_fanout && ($parent eq "" || $far < $parent_distance)} {
        set parent $upper
        set parent_distance $far
        set leaf_master [[$leaf_driver getMaster] getName]
      }
    }
    if {$parent eq ""} {
      error "no clock net with a free load behind $gate"
    }
    set buffer [new_inst $leaf_master eco_clock_$clock_leaves]
    set leaf [new_net eco_clock_${clock_leaves}_x]
    incr clock_leaves
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    touch $parent
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf
    }
    touch $leaf
  }
  lappend scan_groups $gate $names $registers
}
puts "new clock leaf buffers: $clock_leaves"

# SCAN
# The new registers of each gate join the chain at one place: in front of the nearest register of that gate,
# in an order that visits each next nearest register, and take that register's scan enable.
set chain_inserts [dict create]
foreach {gate names registers} $scan_groups {
  set insts [lmap name $names {find_inst $name}]
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set after [lindex [lsort -command [list apply {{here a b} {
    expr {[distance [center $a] $here] - [distance [center $b] $here]}
  }} $middle] $registers] 0]
  set chain_in [[$after findITerm SCD] getNet]
  set enable [[$after findITerm SCE] getNet]
  set here [driver_place $chain_in]
  set order {}
  while {[llength $insts]} {
    set insts [lsort -command [list apply {{here a b} {
      expr {[distance [center $a] $here] - [distance [center $b] $here]}
    }} $here] $insts]
    set insts [lassign $insts next]
    lappend order $next
    set here [center $next]
  }
  set previous $chain_in
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    touch $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $previous
  touch $previous
  touch $enable
  dict set chain_inserts [$after getName] [lmap inst $order {$inst getName}]
}

# The chain record of the frozen layout, with the new registers where they were linked in.
set record [open $::env(ECO_SCAN_START)]
set lines [split [string trimright [read $record] \n] \n]
close $record
set chains {}
set chain_head -1
set chain_lines {}
foreach line $lines {
  if {[string match "chain *" $line]} {
    if {$chain_head >= 0} {
      lappend chains $chain_head $chain_lines
    }
    set chain_head $line
    set chain_lines {}
    continue
  }
  set name [string trim $line]
  if {[dict exists $chain_inserts $name]} {
    lappend chain_lines {*}[dict get $chain_inserts $name]
    dict unset chain_inserts $name
  }
  lappend chain_lines $name
}
lappend chains $chain_head $chain_lines
if {[dict size $chain_inserts]} {
  error "chain record has no register [dict keys $chain_inserts]"
}
set record [open $dir/scan_chains.txt w]
foreach {head names} $chains {
  puts $record "[lrange $head 0 end-1] [llength $names]"
  foreach name $names {
    puts $record "  $name"
  }
}
close $record
step clocks_and_scan

# LEGALIZATION
# Every cell of the frozen layout is locked, so only the new cells move to free sites.
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_frozen legalization
}
legalize_new
global_connect
proc reroute_touched {} {
  dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [dict size $::touched]"
  set ::rerouted [dict merge $::rerouted $::touched]
  set ::touched [dict create]
  global_route -end_incremental
}
set rerouted [dict create]
reroute_touched
step legalized

# REPAIR AT GLOBAL ROUTE
# The frozen cells are kept as they are, and so are the frozen nets that the change does not reach: repairs may
# resize only new cells, and add buffers only on the nets of the change. The marks are taken off again at the end.
set kept_marks {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_marks $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_marks $net
  }
}
# The resizer makes room for a larger cell by shifting its neighbours, so the frozen cells are locked in place
# until the fill goes back.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc changed_cells {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend found $inst
    }
  }
  return $found
}
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc touch_cells {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
}

estimate_parasitics -global_routing
report_corners $dir groute_before_repair
set masters [cell_masters]
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
set changed [changed_cells $masters]
touch_cells $changed
legalize_new
global_connect
reroute_touched
puts "cells added or resized by repair at global route: [llength $changed]"
estimate_parasitics -global_routing
report_corners $dir groute
step groute_repair

# DETAILED ROUTE
proc route_details {} {
  detailed_route \
    -output_drc $::dir/route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
}
route_details
step detailed_route

# REPAIR ON EXTRACTED ROUTES
# As in the frozen flow, each corner reads the nominal extraction scaled to sign-off's capacitance at that corner.
# Slew and load, then setup, then hold are repaired in rounds until a round changes nothing.
proc extract_scaled {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::dir/eco_nominal.spef
  foreach {corner_name factor} $::extracted_cap_factors {
    exec python3 scripts/scale_spef.py $::dir/eco_nominal.spef $factor $::dir/eco_$corner_name.spef
    read_spef -corner $corner_name $::dir/eco_$corner_name.spef
  }
}
proc repair_round {check margin} {
  set masters [cell_masters]
  global_route -start_incremental
  if {$check eq "design"} {
    repair_design -slew_margin $margin -cap_margin $margin
  } else {
    repair_timing -$check -${check}_margin $margin
  }
  set changed [changed_cells $masters]
  touch_cells $changed
  legalize_new
  global_connect
  set count [dict size $::touched]
  reroute_touched
  if {$count} {
    route_details
    extract_scaled
  }
  puts "$check repair on extracted routes: [llength $changed] cells added or resized"
  return [llength $changed]
}
extract_scaled
report_corners $dir routed_before_repair
foreach check {design setup hold} margin [list $repair_margin $tree_setup_margin $routed_hold_margin] {
  for {set round 1} {$round <= 3} {incr round} {
    if {[repair_round $check $margin] == 0} {
      break
    }
  }
}
report_corners $dir routed
step extracted_repair

foreach object $kept_marks {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_frozen repair

# FILL
# The frozen fill goes back under its own names where no new cell stands, and new fill closes the other gaps.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
foreach fill $fills {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
}
filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect
check_placement -verbose
puts "fill: [llength $fills] cells of the frozen layout, $kept put back, the rest given way to new cells"
step fill

# CHECKS
check_antennas -report_file $dir/antennas.rpt
detailed_route -check_only -output_drc $dir/route_drc.rpt
step checks

# RESULTS
write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $dir/final_power.v

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    incr new_cells
  }
}
# The cells that the stage added, with their cells, and the nets that it routed again, for the run record.
set out [open $dir/eco_changes.txt w]
puts $out "# cells added by the layout stage (cone cells, registers, port and clock buffers, repair buffers)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    puts $out "added [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $out "# cells removed"
foreach name $eco_removed {
  puts $out "removed $name"
}
puts $out "# nets routed again"
foreach name [lsort [dict keys $rerouted]] {
  puts $out "rerouted $name"
}
close $out

set out [open $dir/eco.summary w]
puts $out "cells_removed [llength $eco_removed]"
puts $out "cells_added $new_cells"
puts $out "registers_added [llength $eco_flops]"
puts $out "clock_leaf_buffers_added $clock_leaves"
puts $out "nets_routed_again [dict size $rerouted]"
puts $out "fill_put_back $kept of [llength $fills]"
close $out
step written

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/final.spef
read_spef $dir/final.spef
report_stage $dir final
report_corners $dir final
set broken [write_trunk_report $dir/trunk.rpt]
step extracted_timing
if {[llength $broken]} {
  error "clock limits broken: [join $broken {, }]"
}
