source flow/setup.tcl
set mode $::env(MODE)
set out_file $::env(CLASSES_FILE)

# ROUTED DESIGN
# One corner per session, on the flow's extraction scaled as sign-off scales it, as in the worst-path report.
read_libraries
read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# A sign-off run's own extraction of this corner may be given instead, so that the slacks are its own.
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
  read_spef $::env(CLASSES_SPEF)
} else {
  set cap_factor [dict get {slow 1.12 fast 0.88} $corner]
  set scaled_spef [file rootname $out_file].spef
  exec python3 scripts/scale_spef.py $build/final/final.spef $cap_factor $scaled_spef
  read_spef $scaled_spef
}

source flow/endpoint_classes.tcl

# FAILING ENDPOINTS
with_output_to_variable unused {report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3}
set out [open $out_file w]
foreach {side delay} {setup max hold min} {
  write_classes $out "$level $mode $corner $side" $delay {}
}
close $out
puts "endpoint classes: $level $mode $corner written to $out_file"
