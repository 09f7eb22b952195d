source flow/stage.tcl
set dir $build/route
open_stage $build/cts/cts.odb

# WIRES BETWEEN VIAS
# The router meets each layer's minimum area with the metal of the vias counted in, but the top's checks read
# the slice as a black box without its vias, where the Metal3 between a pin and its vias came out 0.124 um2
# against 0.144. While this stage routes, the router aims at a larger area, which leaves the wire alone at
# least the kit's minimum. The kit's values are put back before the database is written.
set kit_min_areas {}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {layer area} $wire_min_areas {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend kit_min_areas $tech_layer [$tech_layer getArea]
  $tech_layer setArea [expr {round($area * $units * $units)}]
}

# GLOBAL ROUTE
# Metal2 and Metal3 give up more of their capacity than the upper layers, for the pin access of the rows.
# Cuts of 0.65 and 0.5 there left gcell edges over their capacity at the bank pins.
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

# REPAIR TRADE-OFF
# By default the repair stops where 1% of the period costs more than about 2% of area, which left the four-bank
# compare 0.37 ns short at sign-off's slow corner while the slice had more free room than cells.
if {[info exists area_per_period]} {
  set_opt_config -area_per_period $area_per_period
}

# REPAIR AT GLOBAL ROUTE
# Routed clock wires take about 0.1 ns of hold from the placement estimate at the fast corner, so hold is
# repaired again on the global routes with the same margin. Loads are held below the limits with a margin,
# since extraction at sign-off read a long net 5% over what the global routes gave.
estimate_parasitics -global_routing
report_corners $dir groute_before_repair
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
step repair_timing

# TIMING AT GLOBAL ROUTE
# Detailed routing starts only with setup close to met, since each later round costs another detailed route.
# Global routing itself stops where an edge is short of tracks.
estimate_parasitics -global_routing
report_stage $dir groute
report_corners $dir groute
write_clock_record $dir/groute.clock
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

# REPAIR ON EXTRACTED ROUTES
# The bank inputs lost up to 0.12 ns of hold between the global routes and extraction, where the bank
# address wires came out shorter than their routes had promised. Hold and setup are repaired once more on
# the extracted routes, by the router's own step for it, named in the tool settings.
# A repair that changes nets takes their detailed wires off, so the router wires them again.
if {[info exists ::env(ROUTED_REPAIR)]} {
  source $::env(ROUTED_REPAIR)
  detailed_route \
    -output_drc $dir/route_repair_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  step routed_repair
}

source flow/routed_eco.tcl

# ELECTRICAL MARGIN ON EXTRACTED ROUTES
# Sign-off's extraction read one routed net 10% heavier than the router's own (310.7 fF against 283 fF at
# a 300 fF limit), and a buffer that the repair put in came out 20% heavier once detailed-routed than on its
# global route, since the nets between the bank channels go round the banks. So loads and slews are repaired
# on the extracted routes with the flow's margin, as an ECO, in rounds until a round changes nothing: the
# cells that the repair adds or resizes are legalized with every other cell locked, and the nets on their
# pins are routed again.
proc electrical_eco {round} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::dir/routed.spef
  read_spef $::dir/routed.spef
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      lappend touched $inst
    } elseif {[dict get $placed_before $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set touched_nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set touched_nets [dict merge $touched_nets [unwired_nets]]
  puts "electrical ECO round $round: [llength $touched] cells added or resized, [dict size $touched_nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::dir/congestion_eco$round.rpt
  if {[dict size $touched_nets] == 0} { return 0 }
  detailed_route \
    -output_drc $::dir/route_eco${round}_drc.rpt \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -verbose 1
  return [dict size $touched_nets]
}
for {set round 1} {$round <= 4} {incr round} {
  if {[electrical_eco $round] == 0} break
}
step electrical_eco

# TIMING ON SIGN-OFF'S EXTRACTION
# The four-bank compare runs from the read data registers beside the bank pins across the logic band, on wires
# of 0.2 to 0.3 pF, and met setup by 0.08 ns on the nominal extraction but missed by 0.2 ns at sign-off's slow
# corner. Setup and then hold are repaired once more on copies of the extraction scaled to sign-off's corners,
# in ECO rounds.
extract_for_timing
foreach round {1 2 3} {
  if {[timing_eco setup $::tree_setup_margin $round] == 0} {
    break
  }
}
step setup_eco
foreach round {1 2 3} {
  if {[timing_eco hold $::routed_hold_margin $round] == 0} {
    break
  }
}
report_corners $dir routed
step hold_eco

# RESULTS
foreach {tech_layer area} $kit_min_areas {
  $tech_layer setArea $area
}
check_antennas -report_file $dir/route_antennas.rpt
write_db $dir/route.odb
step written
