source flow/setup.tcl
set report_file $::env(CHECK_REPORT)
set mode $::env(CHECK_MODE)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set scenes {slow fast}

source flow/flat_design.tcl

# SLACK
# Paths between registers, macros and slice registers included, are judged. Paths from and to ports are listed
# apart, because flat the port budgets count from the mean arrival over all registers, slice registers included,
# which is not the reference that the top's own sign-off uses.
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
      -sort_by_slack -digits 3 -fields {slew cap fanout} > [file rootname $report_file].$corner_name.$side.rpt
  }
}
close $out
puts "flat timing: $mode written to $report_file"
