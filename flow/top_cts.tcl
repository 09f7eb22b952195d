source flow/stage.tcl
source flow/top_clock.tcl
set dir $build/cts

# SLICE VIEWS
foreach corner_name $repair_corners {
  foreach block_name $block_levels {
    read_liberty -corner $corner_name build/$block_name/$block_views/${block_name}_$corner_name.lib
  }
}

read_db $build/place/place.odb
read_constraints
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# CORE CLOCK TRUNK
source flow/top_trunk.tcl

# SCAN ENABLE AT THE GATE COLUMN
# The scan enable tree is built at placement, before the trunk moves the regional gates and their enable
# registers into the column, which left their SCE pins on leaves up to 2.3 mm away. The gates and the enable
# registers get a buffer each beside the column (twelve pins are over the kit's fanout limit), fed straight
# from the port at the same corner.
set scan_enable [$block findNet scan_en]
foreach {kind insts} [list gates $gates enables [lmap branch $branch_order {dict get $branches $branch enable}]] {
  set pins {}
  set xs {}
  set ys {}
  foreach inst $insts {
    set iterm [$inst findITerm SCE]
    lappend pins $iterm
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set name scan_en_$kind
  set net [odb::dbNet_create $block $name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  # The buffer and its net need names of their own, since a netlist can't give a cell and a wire one name.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] ${name}_buffer]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  move_to $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set_dont_touch [get_cells ${name}_buffer]
  puts "scan enable: $scan_enable_buffer for [llength $pins] $kind"
}
global_connect
detailed_placement
step trunk

# TAP AND APB CLOCKS
# The registers straight on each clock are put behind a buffer of their own, so that they can be padded to the
# registers behind the clock's gates once the trees stand.
set free_nets {}
foreach {clock port} {tap_a tap_a_clk tap_b tap_b_clk pclk pclk} {
  set net [$block findNet $port]
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $gate_master} {
      lappend pins [get_full_name [sta::db_to_sta_pin $iterm]]
      lassign [$iterm getAvgXY] found x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set head [insert_buffer -buffer_cell $free_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name ${clock}_free -net_name ${clock}_free]
  set head [$block findInst [get_full_name $head]]
  lappend free_nets [[$head findITerm X] getNet]
  puts "$clock: [llength $pins] registers straight on the clock"
}
detailed_placement

# TREES
# The tree builder works only below the ends of the stats, front-end and ungated branches, and on the tap and
# pclk clocks with every net behind their own gates.
set tree_nets {}
foreach branch {stats front_end ungated} {
  lappend tree_nets [[dict get $branches $branch end] getName]
}
foreach net $free_nets {
  lappend tree_nets [$net getName]
}
foreach port {tap_a_clk tap_b_clk pclk} {
  lappend tree_nets $port
  foreach iterm [sinks_of [$block findNet $port]] {
    if {[[[$iterm getInst] getMaster] getName] eq $gate_master} {
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size \
  -max_skew $tree_max_skew \
  -max_slew $tree_max_slew
report_cts -out_file $dir/cts.rpt
step clock_tree

read_tree_constraints
estimate_parasitics -placement

# PADDING
set pads [balance_core placement]
foreach pad $pads {
  lappend trunk_cells $pad
  lappend trunk_nets [[$pad findITerm A] getNet]
}
foreach {clock port} {tap_a tap_a_clk tap_b tap_b_clk pclk pclk} {
  balance_clock $clock $port placement
}
detailed_placement
estimate_parasitics -placement
step padding

# The trunk is finished: repairs must neither resize nor rebuffer it.
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# STATS MEMORY CLOCK PINS
# The tree puts the memory clock pins ahead of the registers. A small buffer goes in front of each write port
# clock pin that is still more than half its limit ahead, and of each read port clock pin that is more than
# sram_read_lead ahead: at 7.5 ns the read path needs the early clock that the share allows.
foreach round {1 2 3} {
  set core [core_branches]
  set registers {}
  set srams {}
  foreach iterm [dict get $core stats sinks] {
    if {[[[$iterm getInst] getMaster] getName] eq $stats_master} {
      lappend srams $iterm
    } else {
      lappend registers $iterm
    }
  }
  set mean [branch_mean $registers slow]
  set late_enough 1
  foreach iterm $srams {
    set pin [sta::db_to_sta_pin $iterm]
    lassign [edge_arrival $pin core slow] early late
    set allowed [expr {[[$iterm getMTerm] getName] eq "A_CLK" ? $sram_read_lead : $sram_skew_limit / 2}]
    if {$mean - ($early + $late) / 2 > $allowed} {
      set late_enough 0
      set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_full_name $pin] -buffer_name $name -net_name $name
    }
  }
  if {$late_enough} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
step sram_clock_pins

# STATS READ REGISTERS
# At 7.5 ns the memories' read data reaches its registers with no room for wire, cells or a late memory clock
# (memory 6.93 ns, setup 0.33, uncertainty 0.225 and derate 0.09 at slow). The memory clock pins stay at the
# register target, inside their 0.1 ns share, and the read registers are clocked later instead: a buffer goes in
# front of them on each leaf net until their mean arrival is read_register_lag after the register target. Their
# own paths onwards into the update pipeline had 1.5 ns to spare.
foreach round {1 2 3} {
  set core [core_branches]
  set registers {}
  set readers {}
  foreach iterm [dict get $core stats sinks] {
    if {[[[$iterm getInst] getMaster] getName] eq $stats_master} {
      continue
    }
    if {[string match $read_register_pattern [[$iterm getInst] getName]]} {
      lappend readers $iterm
    } else {
      lappend registers $iterm
    }
  }
  set target [branch_mean $registers slow]
  set lag [expr {[branch_mean $readers slow] - $target}]
  puts [format "stats read registers: %d at %+.3f ns from the register target %.3f" [llength $readers] $lag $target]
  if {$lag >= $read_register_lag - $latency_tolerance} {
    break
  }
  set by_net [dict create]
  foreach iterm $readers {
    dict lappend by_net [[$iterm getNet] getName] [get_full_name [sta::db_to_sta_pin $iterm]]
  }
  set index 0
  dict for {net pins} $by_net {
    set name stats_read_lag_${round}_$index
    insert_buffer -buffer_cell $read_register_buffer -load_pins $pins -buffer_name $name -net_name $name
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}
step stats_read_registers

report_stage $dir tree
report_corners $dir tree
write_trunk_report $dir/tree_trunk.rpt
step tree_reports

# PORT BUFFERS
# Every port that switches meets a buffer first. Clock ports already drive the trunk's root or a tree.
buffer_ports
step port_buffers

# REPAIR
# Scan enable and scan mode are held by case analysis, so the timer sees no slew on their trees, and the case is
# lifted while the design is repaired. The estimate made under the case still leaves their wires out, which is
# why the gate column's scan enable is buffered by hand. Sign-off's slow corner takes the max RC, about 11% over
# the nominal rules that the flow extracts with, hence the margins.
unset_case_analysis [get_ports {scan_en scan_mode}]
# Where the level asks for it, the wires are estimated again once the case is lifted. Without that the derivative
# top's repair saw 0.058 ns at the four slices' scan_mode pins, where one inverter drove 5.5 mm of wire and
# sign-off read 3.8 ns against 2.507 ns (run r18).
if {$case_tree_repair} {
  estimate_parasitics -placement
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
step repair_design

# Setup repair takes out the buffer behind an input that is short of time: twelve tap_a_tuser bits lost theirs,
# some of them repeaters from placement that buffer_ports had taken for port buffers. So the buffer on every
# port, sized by now, is kept from the timing repairs here and at routing.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers kept: $port_buffers"

# SCAN MODE AND SCAN ENABLE TREES
# Under the case analysis the timing repairs see these trees as constant, and could take out for area the
# buffers that repair_design has just put in. Where the level asks for the repair of these trees, their
# repeaters, from the port to the first cell that is neither a buffer nor an inverter, are kept from the later
# repairs.
if {$case_tree_repair} {
  set case_tree_cells 0
  set front [list [$block findNet scan_en] [$block findNet scan_mode]]
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
        continue
      }
      $inst setDoNotTouch 1
      incr case_tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  puts "scan mode and scan enable repeaters kept: $case_tree_cells"
}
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
set broken [write_trunk_report $dir/trunk.rpt]
write_db $dir/cts.odb
step written
if {[llength $broken]} {
  error "clock limits broken: [join $broken {, }]"
}
