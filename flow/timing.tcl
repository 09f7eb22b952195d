# CLOCK ARRIVALS
# Latency of the rising edge at a clock pin, midway between early and late, from the timer's arrival report.
proc clock_arrival {pin corner_name} {
  with_output_to_variable text [list report_arrival -scene $corner_name -digits 6 $pin]
  set head "(core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Register clock pins and bank clock pins, apart.
proc clock_sinks {} {
  set registers {}
  set banks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::memories} {
      lappend banks $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $banks]
}

proc mean_arrival {pins corner_name} {
  set times [lmap pin $pins {clock_arrival $pin $corner_name}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register and bank clock pins against the registers' mean, corner by corner. Returns the largest distance of a
# bank pin from that mean.
proc write_clock_record {file {scenes {}}} {
  if {$scenes eq ""} {
    set scenes $::repair_corners
  }
  lassign [clock_sinks] registers banks
  set out [open $file w]
  puts $out "registers [llength $registers]"
  puts $out "bank_pins [llength $banks]"
  set worst 0.0
  foreach corner_name $scenes {
    set times [lmap pin $registers {clock_arrival $pin $corner_name}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $out [format "%s register_latency_ns mean %.3f min %.3f max %.3f spread %.3f" \
      $corner_name $mean $earliest $latest [expr {$latest - $earliest}]]
    foreach pin $banks {
      set time [clock_arrival $pin $corner_name]
      set off [expr {$time - $mean}]
      set worst [expr {max($worst, abs($off))}]
      puts $out [format "%s bank_latency_ns %s %.3f off_mean %+.3f" $corner_name [get_full_name $pin] $time $off]
    }
  }
  puts $out [format "bank_skew_ns %.3f" $worst]
  close $out
  return $worst
}

# CORNER REPORTS
proc report_corners {dir stage} {
  set out [open $dir/$stage.corners w]
  foreach corner_name $::repair_corners {
    foreach {side delay} {setup max hold min} {
      with_output_to_variable text \
        [list report_checks -path_delay $delay -scenes $corner_name -format slack_only -digits 3]
      puts $out "$corner_name $side [string trim $text]"
    }
  }
  close $out
  foreach corner_name $::repair_corners {
    report_checks -path_delay max -scenes $corner_name -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 3 > $dir/$stage.$corner_name.setup.rpt
    report_checks -path_delay min -scenes $corner_name -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 3 > $dir/$stage.$corner_name.hold.rpt
  }
  report_clock_skew -digits 3 > $dir/$stage.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt
}
