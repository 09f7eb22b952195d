source flow/setup.tcl
read_libraries
read_db $build/place/place.odb
set dir $build/abstract

# The views are timed without the SDC's driving cells, which would otherwise be counted into every arc.
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
set view_sdc $dir/view_$corner.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $view_sdc

set_wire_values
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib
