source flow/setup.tcl
source flow/timing.tcl
read_libraries
read_db $build/final/final.odb
set dir $build/views

# VIEW CONSTRAINTS
# The views are timed without the driving cells of the functional constraints, which would otherwise be counted
# into every arc of the model.
set source [open $::env(FUNC_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
close $source
set view_sdc $dir/$level.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's extraction rules hold one nominal model. Each corner's view is timed on it scaled as sign-off scales
# it, since a fast view on the nominal values gives a later clock to output and hides hold misses at the top.
set factor [expr {[dict exists $extracted_cap_factors $corner] ? [dict get $extracted_cap_factors $corner] : 1.0}]
exec python3 scripts/scale_spef.py $build/final/final.spef $factor $dir/${level}_$corner.spef
read_spef $dir/${level}_$corner.spef

# HEADERS
# The writers begin a file with a comment line of their own that names them and their version. It is replaced by
# one naming this script, so that a built view and its committed copy stay equal whatever wrote them.
proc set_header {file text} {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  if {[regexp {^(#.*|/\*.*\*/\s*)$} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set target [open $file w]
  puts $target $text
  puts -nonewline $target [join $lines \n]
  close $target
}

# VIEWS
# One corner per session, since with several loaded every view takes the slow corner's clock to output.
write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib
set_header $dir/${level}_$corner.lib "/* written by make views from flow/views.tcl, corner $corner */"
# The clock record gives the level above the partition's insertion, so the top writes none.
if {$design eq "pcr_slice"} {
  set scene [[lindex [sta::scenes] 0] name]
  write_clock_record $dir/${level}_$corner.clock [list $scene]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
  set_header $dir/$level.lef "# written by make views from flow/views.tcl"
  write_verilog $dir/$level.v
}
