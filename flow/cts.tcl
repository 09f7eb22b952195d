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
# The tree builder lands the four bank clock pins near the registers' mean, but the registers come out about
# 0.07 ns earlier once routed and extracted while the banks stay, which left two banks 0.11 ns late. So the banks
# aim at the mean less that drift. A bank that is late by more than its limit moves up to the net that feeds its
# clock buffer, one level earlier, and a buffer left without a load goes; a level is about 0.2 ns, and the routed
# wires of the higher nets came out up to 0.12 ns faster again, so only a bank this late is moved. A bank that is
# early by more than half its limit gets a small buffer in front of it. The fast corner is checked at the end of
# the stage.
lassign [clock_sinks] registers banks
foreach round {1 2 3 4} {
  set target [expr {[mean_arrival $registers slow] - $bank_route_drift}]
  set changed 0
  foreach pin $banks {
    set off [expr {[clock_arrival $pin slow] - $target}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$off > $bank_skew_limit} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
      }
      set feed [[$driver findITerm A] getNet]
      set left [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed
      if {[llength [$left getITerms]] == 1} {
        remove_buffers [$driver getName]
      }
      incr changed
    } elseif {$off < -$bank_skew_limit / 2} {
      set name [string map {. _} [get_property [$pin instance] full_name]]_clock$round
      insert_buffer -buffer_cell $bank_clock_buffer -load_pins $pin -buffer_name $name -net_name $name
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  puts [format "bank clock pins, round %d: %d changed" $round $changed]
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
# The banks stand early here by the drift that routing takes back; the finish stage checks them routed.
set bank_skew [write_clock_record $dir/cts.clock]
if {$bank_skew > $bank_skew_limit + $bank_route_drift} {
  error [format "a bank clock pin lies %.3f ns from the registers' mean" $bank_skew]
}
write_db $dir/cts.odb
step written
