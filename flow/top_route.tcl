source flow/stage.tcl
source flow/top_clock.tcl
set dir $build/route

# SLICE VIEWS
foreach corner_name $repair_corners {
  foreach block_name $block_levels {
    read_liberty -corner $corner_name build/$block_name/$block_views/${block_name}_$corner_name.lib
  }
}
open_stage $build/cts/cts.odb
set block [ord::get_db_block]

# SLICE ANTENNAS
# The router's antenna check sees only the slice's LEF, so a net that crosses the slice edge can break the rule
# in the merged GDS while the check passes. A diode goes beside every slice input pin and beside every cell input
# that a slice output drives.
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode slice_antenna_$::diodes]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  incr ::diodes
}
foreach slice [instances_of pcr_slice $slice_pattern] {
  # Diodes stand just outside the pin edge, which faces north on a mirrored slice.
  set pin_side [expr {[$slice getOrient] eq "MX" ? [microns [[$slice getBBox] yMax]] + 4.0 : [microns [[$slice getBBox] yMin]] - 4.0}]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net [microns $x] $pin_side
    } elseif {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          lappend loads [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [microns $x] [microns $y]]
        }
      }
      # Diodes count against the fanout limit, so a net with many loads gets them at its farthest loads only.
      set room [expr {min([llength $loads], $fanout_limit - [llength $loads])}]
      foreach load [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {$room - 1}]] {
        add_diode $net [lindex $load 1] [lindex $load 2]
      }
    }
  }
}
puts "slice antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose
step slice_antennas

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $dir/congestion.rpt -verbose
step global_route

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $dir/groute_antennas.rpt
step antennas

# CLOCK BALANCE ON GLOBAL ROUTES
# The placement estimate prices the trunk's long wires higher than the global routes on the upper layers, so
# the branches and the tap and APB gates are balanced again, now by the global routes.
estimate_parasitics -global_routing
write_trunk_report $dir/groute_first_trunk.rpt
balance_core global_routing
foreach {clock port} {tap_a tap_a_clk tap_b tap_b_clk pclk pclk} {
  balance_clock $clock $port global_routing
}
write_trunk_report $dir/groute_balanced_trunk.rpt
step clock_balance

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_corners $dir groute_before_repair
global_route -start_incremental
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
step repair_timing

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage $dir groute
report_corners $dir groute
write_trunk_report $dir/groute_trunk.rpt
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_floor} {
  write_db $dir/groute.odb
  error [format "setup slack %.3f ns at global route is below %.3f ns" $setup_slack $route_setup_floor]
}
step groute_reports

# DETAILED ROUTE
detailed_route \
  -output_drc $dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
step detailed_route

# CLOCK BALANCE ON THE ROUTED TRUNK
# Extracted, the long slice branches come out up to 0.2 ns faster than on their global routes, and the tap_b
# drop gate's branch up to 0.27 ns faster, so the core branches and the tap and APB gates are balanced once more on
# the extracted wires. The pads are routed as an ECO: every other cell is locked while the pads are legalized,
# and the nets that they split are routed again.
source flow/routed_eco.tcl
extract_for_timing
write_trunk_report $dir/routed_first_trunk.rpt
foreach round {1 2} {
  global_route -start_incremental
  set pads [balance_core routed]
  foreach {clock port} {tap_a tap_a_clk tap_b tap_b_clk pclk pclk} {
    lappend pads {*}[balance_clock $clock $port routed]
  }
  if {$pads eq ""} {
    global_route -end_incremental
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pads $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach pad $pads {
    foreach net [list [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  extract_for_timing
}
write_trunk_report $dir/routed_trunk.rpt
step routed_clock_balance

# SETUP ON EXTRACTED ROUTES
# The register read multiplexer of u_regs runs long nets from weak cells, and met setup by 0.3 ns on the nominal
# extraction but missed by 0.2 ns at sign-off's slow corner. With the scaled copies read above, setup is
# repaired on the extracted routes in the same kind of ECO rounds, before hold.
foreach round {1 2 3} {
  if {[timing_eco setup $::tree_setup_margin $round] == 0} {
    break
  }
}
step setup_eco

# HOLD ON EXTRACTED ROUTES
# The pads in front of the tap gates come after the last hold repair, and left a scan hop between two tap_b
# gates with 0.03 ns of hold at sign-off's fast corner. Hold is repaired once more on the extracted routes as an
# ECO, in rounds until a round changes nothing: the cells that the repair adds or resizes are legalized with
# every other cell locked, and the nets on their pins are routed again. On extracted routes the repair pads the
# ends that meet hold narrowly for coupling by itself, so it gets no margin here: the stage's 0.10 ns on top
# took 3,800 buffers, against 81 without.
foreach round {1 2 3} {
  if {[timing_eco hold $::routed_hold_margin $round] == 0} {
    break
  }
}
report_corners $dir routed
step hold_eco

# RESULTS
check_antennas -report_file $dir/route_antennas.rpt
write_db $dir/route.odb
step written
