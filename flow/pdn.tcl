# SUPPLY NETS
# The memories bring their own supply pin names, and the array supply shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
foreach layer $core_strap_layers {
  add_pdn_stripe -grid core_grid -layer $layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
}
add_pdn_connect -grid core_grid -layers [list Metal1 [lindex $core_strap_layers 0]]
if {[llength $core_strap_layers] > 1} {
  add_pdn_connect -grid core_grid -layers $core_strap_layers
}

# CHANNEL STRAPS
# Over the blocks the core straps stop, so the supply straps above them reach the rest of the grid only
# through the plain channels between blocks. Each channel gets its own pair of straps, both nets.
if {[llength $blocks] > 0} {
  set core_box [[ord::get_db_block] getCoreArea]
  set core_left [microns [$core_box xMin]]
  set block_edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $blocks [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      lappend block_edges [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  # Blocks stacked in one column share their channels, so each column counts once.
  set block_edges [lsort -unique -real -index 0 $block_edges]
  set pair_width [expr {3 * $strap_width}]
  for {set index 1} {$index < [llength $block_edges]} {incr index} {
    set channel_left [lindex $block_edges [expr {$index - 1}] 1]
    set channel_right [lindex $block_edges $index 0]
    set offset [expr {($channel_left + $channel_right - $pair_width) / 2 - $core_left}]
    add_pdn_stripe -grid core_grid -layer [lindex $core_strap_layers 0] -width $strap_width -spacing $strap_width \
      -offset $offset -pitch [expr {2 * $pair_width}] -number_of_straps 1
  }
}

# MEMORY GRID
# The core straps do not reach the memories' Metal4 supply pins, so Metal5 straps cross them and
# join the first core strap layer above.
define_pdn_grid -name memory_grid -macro -cells $memories -halo [expr {$macro_halo / 4}] -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers [list Metal5 [lindex $core_strap_layers 0]]

# BLOCK GRID
# A hardened block carries its own grid with supply pins on TopMetal1, which the top joins from TopMetal2.
if {[llength $blocks] > 0} {
  define_pdn_grid -name block_grid -macro -cells $blocks -grid_over_boundary
  add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}
}

pdngen
