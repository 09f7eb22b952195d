# EXTRACTION AT SIGN-OFF'S CORNERS
# The kit's extraction rules hold one nominal model. Sign-off times its slow corner with that model's
# capacitance raised 12% and its fast corner with it lowered 12%, so each corner here reads a copy scaled the
# same way, and the repairs on extracted routes see the loads that sign-off will see.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::dir/balance.spef
  foreach {corner_name factor} $::extracted_cap_factors {
    exec python3 scripts/scale_spef.py $::dir/balance.spef $factor $::dir/balance_$corner_name.spef
    read_spef -corner $corner_name $::dir/balance_$corner_name.spef
  }
}

# Signal nets with two or more pins and no detailed wire. A repair can take the wires off nets that it tried
# and then left as they were, so these are routed again with the nets that it did change.
proc unwired_nets {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# TIMING REPAIR ON EXTRACTED ROUTES
# One round repairs setup or hold with every placed cell locked, legalizes what it added or resized, routes the
# nets on their pins again and extracts once more. It returns the number of nets routed again.
proc timing_eco {check margin round} {
  set block [ord::get_db_block]
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing -$check -${check}_margin $margin
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend touched $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set nets [dict merge $nets [unwired_nets]]
  puts "$check ECO round $round: [llength $touched] cells added or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  if {[dict size $nets] == 0} {
    return 0
  }
  detailed_route \
    -output_drc $::dir/route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
  extract_for_timing
  return [dict size $nets]
}
