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
