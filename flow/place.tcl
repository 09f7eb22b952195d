source flow/setup.tcl
source flow/report.tcl
read_libraries
read_db $build/floorplan/floorplan.odb
read_constraints
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set dir $build/place
set started [clock seconds]
proc step {name} {
  puts [format "step %s at %d s" $name [expr {[clock seconds] - $::started}]]
}

# NETLIST CLEAN-UP
# Synthesis buffers and shared tie cells are placed blind; they are taken out and each tie load gets its own
# tie cell, so the buffers are rebuilt from real places.
remove_buffers
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# FIRST PLACEMENT
global_placement -density $place_density
step first_placement

# SCAN CHAINS
source flow/scan_stitch.tcl
step scan_stitch

# PLACEMENT
# Timing-driven placement is a level setting, because the kit's stock scan flow has needed it off.
if {$timing_driven} {
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -incremental -density $place_density
}
step placement

# READ DATA REGISTERS
# Timing-driven placement pulls the registers of a bank's read data towards the compare logic, which can lie on the
# far side of the bank, and the memory's read path then pays for a buffer and a slow edge. Every register that a
# bank data output loads goes back beside its pin on the band side, in two rows, and is legalized with the rest.
# Placement's repair may already have put a buffer between a data output and its register, which hides the
# register from the move: such buffers are taken out first.
if {[info exists bank_reach]} {
  set block [ord::get_db_block]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set between {}
  foreach bank [instances_of $bank_master $bank_pattern] {
    foreach iterm [$bank getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          lappend between [[$load getInst] getName]
        }
      }
    }
  }
  if {[llength $between] > 0} {
    remove_buffers {*}$between
  }
  puts "buffers taken out between bank outputs and registers: [llength $between]"
  set moved 0
  foreach bank [instances_of $bank_master $bank_pattern] {
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set below [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![[$inst getMaster] isSequential]} {
          continue
        }
        set row [expr {$moved % 2}]
        set width [microns [[$inst getMaster] getWidth]]
        set load_x [expr {[microns $x] - $width / 2}]
        set load_y [expr {$below ? [microns [$box yMin]] - $macro_halo - ($row + 1) * $row_height
                                 : [microns [$box yMax]] + $macro_halo + $row * $row_height}]
        $inst setLocation [expr {round($load_x * [$block getDbUnitsPerMicron])}] \
          [expr {round($load_y * [$block getDbUnitsPerMicron])}]
        incr moved
      }
    }
  }
  puts "read data registers beside their pins: $moved"
  detailed_placement
}

# REPAIR
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, so its tree is only built with -case_ports. Where the level
# sets a longest wire, longer ones are buffered whatever their slack: the timing repairs later leave a register
# driving a millimetre of wire into the slice's compare, since its slack alone does not pay for the buffers.
if {[info exists max_wire_length]} {
  repair_design -case_ports -max_wire_length $max_wire_length
} else {
  repair_design -case_ports
}
step repair_design
detailed_placement
step detailed_placement

# Setup repair works on legal places. Repairing before legalization lost about a nanosecond on the
# slice's compare paths, so a second round follows the legalization of the first round's cells.
if {$repair_setup} {
  foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    step repair_timing_$round
  }
}
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_stage $dir place
write_db $dir/place.odb
write_def $dir/place.def
step written

# CONGESTION
# A global route estimate only; the routed stages start again from place.odb.
global_route -allow_congestion -congestion_report_file $dir/congestion.rpt -verbose
step global_route
