source flow/stage.tcl
set dir $build/cts
read_db $build/place/place.odb
read_constraints
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# PORT BUFFERS
# Sign-off wants a buffer at every switching port, and placement leaves the ports that meet a single boundary
# flop without one.
buffer_ports -buffer_cell $port_buffer
detailed_placement
step port_buffers

# CLOCK TREE
# One tree from core_clk reaches every register and the four bank clock pins. The banks carry no insertion
# delay in their views, so the tree lands them at the register target.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size \
  -max_skew $tree_max_skew
report_cts -out_file $dir/cts.rpt
step clock_tree

# TREE CONSTRAINTS
read_tree_constraints
estimate_parasitics -placement

# BANK CLOCK PINS
# The tree builder hangs the four bank clock pins on short branches of their own, 0.15 to 0.2 ns ahead of the
# registers at the slow corner. A small buffer goes in front of each bank pin that is still early there by more
# than a quarter of its limit, because routing has moved bank pins by up to 0.06 ns against the registers.
# The branch scales less with the corner than the register tree, so the fast corner is checked at the end of
# the stage.
lassign [clock_sinks] registers banks
foreach round {1 2 3} {
  set mean [mean_arrival $registers slow]
  set buffered 0
  foreach pin $banks {
    if {$mean - [clock_arrival $pin slow] > $bank_skew_limit / 4} {
      set name [string map {. _} [get_property [$pin instance] full_name]]_clock
      insert_buffer -buffer_cell $bank_clock_buffer -load_pins $pin -buffer_name $name -net_name $name
      incr buffered
    }
  }
  if {$buffered == 0} {
    break
  }
  estimate_parasitics -placement
}
step bank_clock_pins
report_stage $dir tree
report_corners $dir tree
write_clock_record $dir/tree.clock
step tree_reports

# REPAIR
repair_design
step repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
step repair_setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
step repair_hold
detailed_placement
check_placement -verbose
step detailed_placement

# RESULTS
estimate_parasitics -placement
report_stage $dir cts
report_corners $dir cts
set bank_skew [write_clock_record $dir/cts.clock]
if {$bank_skew > $bank_skew_limit} {
  error [format "a bank clock pin lies %.3f ns from the registers' mean" $bank_skew]
}
write_db $dir/cts.odb
step written
