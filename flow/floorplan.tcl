source flow/setup.tcl
read_libraries
read_verilog $build/synth/synth.v
link_design $design
set_wire_values
set block [ord::get_db_block]

# SCAN TWINS
# Every flop becomes its scan twin after the floorplan, so the outline is sized with the twins' areas.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area with scan flops: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# TRACKS
# One pitch per direction on the lower layers matches the cells' pins and cuts routing time.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# OUTLINE, MACROS AND PIN SIDES
source $floorplan_script

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PINS
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
# Before the grid, since the replacement must not meet placed supply wiring.
source flow/scan_replace.tcl
read_constraints

# FENCES
if {[info exists fence_script]} {
  source $fence_script
}

# POWER GRID
source flow/pdn.tcl

write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
source flow/report.tcl
write_floorplan_record $build/floorplan/floorplan.settings
