source flow/path_terms.tcl

# CLASSES
# Each failing endpoint is put in one class by its check, its ends and the units that they sit in. Names are
# matched flat, so the same rules serve the slice, the top and the flat design.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  regsub {^u_slice_[0-3]/} $name {} name
  return [lindex [split $name .] 0]
}

proc in_slice_copy {pin} {
  return [expr {![$pin is_top_level_port] && [string match u_slice_?/* [get_full_name [$pin instance]]]}]
}

proc is_slice_instance {pin} {
  return [expr {![$pin is_top_level_port] && [string match u_slice_? [get_full_name [$pin instance]]]}]
}

proc endpoint_class {path_end start end} {
  set role [string map {" " _} [$path_end check_role]]
  set end_unit [unit_of $end]
  set start_unit [unit_of $start]
  if {[string match *gating* $role]} {
    return [expr {$end_unit eq "u_clkctl" ? "regional gate enable" : "local gate enable"}]
  }
  if {$role in {recovery removal}} {
    return "reset release"
  }
  if {[is_macro $start] && ![is_slice_instance $start]} {
    return "memory read"
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set port [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name $end]}]
    if {$::design eq "pcr_slice"} {
      return "slice port"
    }
    return "top port [lindex [split $port _] 0]"
  }
  if {[is_slice_instance $start] || [is_slice_instance $end]} {
    return "slice port"
  }
  if {[in_slice_copy $start] != [in_slice_copy $end]} {
    return "slice port"
  }
  if {$end_unit eq "u_match" && [string match *read_data_q* [get_full_name $start]]} {
    return "four-bank compare"
  }
  if {$end_unit eq "u_stats" && $start_unit eq "u_stats"} {
    return "statistics update"
  }
  if {$end_unit eq "u_clkctl" && [string match *enable_q* [get_full_name $end]]} {
    return "gate enable register"
  }
  return "other $start_unit to $end_unit"
}

# PATH ACCOUNT
# Where the time of one path goes. Clock latencies in the report carry the 5% derate, so the nominal skew and
# the derate on the branches that launch and capture do not share (less the common-path credit) are split.
proc path_account {path_end} {
  set terms [path_terms $path_end]
  set stages [path_stages $path_end [dict get $terms launch] [dict get $terms input]]
  set memory 0.0
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  foreach stage $stages {
    lassign $stage kind delay
    switch $kind {
      macro { set memory [expr {$memory + $delay}] }
      cell {
        incr cells
        set cell_delay [expr {$cell_delay + $delay}]
      }
      port -
      wire { set wire_delay [expr {$wire_delay + $delay}] }
    }
  }
  with_output_to_variable text {sta::report_path_end $path_end}
  set uncertainty 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  set crpr [ns [$path_end check_crpr]]
  set launch [dict get $terms launch]
  set capture [dict get $terms capture]
  set skew [expr {$launch / 1.05 - $capture / 0.95}]
  set derate [expr {$launch - $launch / 1.05 + $capture / 0.95 - $capture - abs($crpr)}]
  return [format "memory %.3f, cells %d %.3f, wires %.3f, setup %.3f, uncertainty %.3f, budget %.3f, skew %+.3f, clock derate %.3f (launch %.3f, capture %.3f, common credit %.3f)" \
    $memory $cells $cell_delay $wire_delay [expr {abs([dict get $terms check])}] [expr {abs($uncertainty)}] \
    [expr {[dict get $terms input] + [dict get $terms output]}] $skew $derate $launch $capture [expr {abs($crpr)}]]
}

# TABLE
# One line per class: endpoints, worst and total negative slack, and the worst path with its account. The
# endpoints are the failing ones, or with CLASSES_SLACK_MAX those under that slack in ns, for a met design's
# worst slack by class.
set classes_slack_max [expr {[info exists ::env(CLASSES_SLACK_MAX)] && $::env(CLASSES_SLACK_MAX) ne "" ? $::env(CLASSES_SLACK_MAX) : 0.0}]
proc write_classes {out title delay scene_args} {
  set ends [find_timing_paths -path_delay $delay {*}$scene_args -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::classes_slack_max]
  puts $out "# $title"
  set classes {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [endpoint_class $path_end $start $end]
    set slack [ns [$path_end slack]]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 $slack $path_end]
    }
    lassign [dict get $classes $class] count total worst worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
    dict set classes $class [list [expr {$count + 1}] [expr {$total + $slack}] $worst $worst_end]
  }
  if {![dict size $classes]} {
    puts $out [expr {$::classes_slack_max == 0.0 ? "no failing endpoint" : "no endpoint under $::classes_slack_max ns"}]
    return
  }
  set order [lsort -real -index 1 [lmap {class value} $classes { list $class [lindex $value 2] }]]
  foreach item $order {
    set class [lindex $item 0]
    lassign [dict get $classes $class] count total worst worst_end
    puts $out [format "%-36s %5d endpoints  WNS %+.3f  TNS %+.3f" $class $count $worst $total]
    puts $out [format "    %s -> %s (%s)" [get_full_name [get_property $worst_end startpoint]] \
      [get_full_name [get_property $worst_end endpoint]] [$worst_end check_role]]
    puts $out "    [path_account $worst_end]"
  }
}
