source flow/setup.tcl
set report_file $::env(CHECK_REPORT)
set mode $::env(CHECK_MODE)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set scenes {slow fast}

source flow/flat_design.tcl
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

source flow/endpoint_classes.tcl

# FAILING ENDPOINTS
with_output_to_variable unused {report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3}
set out [open $report_file w]
foreach corner_name $scenes {
  foreach {side delay} {setup max hold min} {
    write_classes $out "flat $mode $corner_name $side" $delay [list -scenes $corner_name]
  }
}
close $out
puts "flat endpoint classes: $mode written to $report_file"
