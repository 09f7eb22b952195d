source flow/setup.tcl
set report_file $::env(CHECK_REPORT)
set mode $::env(CHECK_MODE)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set scenes [list $::env(CHECK_CORNER)]
set extracted_cap_factors [dict filter $extracted_cap_factors key $::env(CHECK_CORNER)]

source flow/flat_design.tcl

# SLACK
# Paths between registers, macros and slice registers included, and paths from and to the ports are judged. The
# constraints are the top's, with each port budget counted from the register that the top's own session picks
# at this corner, so the port paths have the reference that the top's sign-off uses.
set out [open $report_file w]
set registers [all_registers]
foreach corner_name $scenes {
  foreach {side delay} {setup max hold min} {
    foreach {paths selection} [list internal [list -from $registers -to $registers] all {}] {
      with_output_to_variable text \
        [list report_checks -path_delay $delay -scenes $corner_name {*}$selection -format slack_only -digits 3]
      set groups 0
      foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
          puts $out [format "%s %s %s %s %s %.3f" $mode $corner_name $side $paths $group $slack]
          incr groups
        }
      }
      if {$groups == 0} {
        error "no $side slack of $paths paths at $corner_name in mode $mode"
      }
    }
    report_checks -path_delay $delay -scenes $corner_name -from $registers -to $registers -group_path_count 5 \
      -sort_by_slack -digits 3 -fields {slew cap fanout} > [file rootname $report_file].$side.rpt
    report_checks -path_delay $delay -scenes $corner_name -group_path_count 5 \
      -sort_by_slack -digits 3 -fields {slew cap fanout} > [file rootname $report_file].$side.all.rpt
  }
}
close $out
puts "flat timing: $mode at $::env(CHECK_CORNER) written to $report_file"
