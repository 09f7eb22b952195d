source flow/setup.tcl
source flow/report.tcl
source flow/timing.tcl
set started [clock seconds]

proc step {name} {
  puts [format "step %s at %d s" $name [expr {[clock seconds] - $::started}]]
}

# TIMING CORNERS
# From the clock tree on, repairs and reports see the slow and the fast corner in one session, memories included.
define_corners {*}$repair_corners
foreach corner_name $repair_corners {
  lassign [dict get $corner_names $corner_name] cell_view memory_view
  read_liberty -corner $corner_name $platform/lib/$cell_view.lib
  foreach memory $memories {
    read_liberty -corner $corner_name $sram_views/lib/${memory}_$memory_view.lib
  }
}

proc open_stage {database} {
  read_db $database
  read_tree_constraints
  set_wire_values
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
}

# Port budgets count from the mean arrival of the tree once it is built, so the constraints are read again then.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
