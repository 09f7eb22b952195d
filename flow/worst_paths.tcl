source flow/setup.tcl
set mode $::env(MODE)
set out_file $::env(PATHS_FILE)
set path_count 5

# ROUTED DESIGN
# One corner per session, since with several loaded the slice's fast view takes the slow clock to output.
read_libraries
read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(PATHS_SDC_DIR)] ? $::env(PATHS_SDC_DIR) : "constraints"}]/$design.$mode.sdc
set_propagated_clock [all_clocks]

# The kit's rules hold one nominal model, which sign-off times with 12% more capacitance at the slow corner and
# 12% less at the fast one, so the report reads a copy scaled the same way and its first line is sign-off's slack.
set cap_factor [dict get {slow 1.12 fast 0.88} $corner]
set scaled_spef [file rootname $out_file].spef
exec python3 scripts/scale_spef.py $build/final/final.spef $cap_factor $scaled_spef
read_spef $scaled_spef

source flow/path_terms.tcl

# DOMINANT STAGE
# The largest term of the path: a memory's clock to output, a port budget, the clock skew, one wire or one cell,
# or else the cell chain as a whole.
proc dominant {late terms stages crpr} {
  set launch [dict get $terms launch]
  set capture [dict get $terms capture]
  set external [expr {[dict get $terms input] + [dict get $terms output]}]
  set check [dict get $terms check]
  set data 0.0
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set widest {wire 0.0 {} {}}
  set slowest {cell 0.0 {} {}}
  set memory 0.0
  set memory_pin ""
  set index 0
  set slowest_index 0
  foreach stage $stages {
    lassign $stage kind delay from to
    incr index
    set data [expr {$data + $delay}]
    switch $kind {
      macro {
        set memory $delay
        set memory_pin $from
      }
      cell {
        incr cells
        set cell_delay [expr {$cell_delay + $delay}]
        if {$delay > [lindex $slowest 1]} {
          set slowest $stage
          set slowest_index $index
        }
      }
      wire {
        set wire_delay [expr {$wire_delay + $delay}]
        if {$delay > [lindex $widest 1]} { set widest $stage }
      }
    }
  }
  if {$late} {
    set check [expr {0.0 - $check}]
  }
  set skew [expr {$late ? $launch - $capture - abs($crpr) : $capture - $launch - abs($crpr)}]
  set summary [format "data %.3f (cells %d %.3f, wires %.3f) skew %+.3f %s %.3f" \
    $data $cells $cell_delay $wire_delay $skew [expr {$late ? "setup" : "hold"}] $check]
  if {$external > 0.0} {
    append summary [format " budget %.3f" $external]
  }

  lassign $widest kind wire_time wire_from wire_to
  set wire_text ""
  if {$wire_from ne ""} {
    set wire_text [format "wire %.3f over %.0f um %s -> %s" $wire_time [distance $wire_from $wire_to] \
      [get_full_name $wire_from] [get_full_name $wire_to]]
  }
  lassign $slowest kind cell_time cell_from cell_to
  set cell_text ""
  if {$cell_to ne ""} {
    set load [expr {[dict exists $terms loads [get_full_name $cell_to]] ? [dict get $terms loads [get_full_name $cell_to]] : 0.0}]
    set cell_text [format "%s %s %.3f into %.0f fF" [cell_of $cell_to] [get_full_name $cell_to] $cell_time $load]
    set next [lindex $stages $slowest_index]
    if {[lindex $next 0] eq "wire"} {
      append cell_text [format " to a load %.0f um away" [distance [lindex $next 2] [lindex $next 3]]]
    }
  }

  if {$late} {
    if {$memory > 0.5 * $data} {
      set text [format "memory clock to output %.3f at %s" $memory [get_full_name $memory_pin]]
      if {$wire_time > $cell_time && $wire_time > 0.05} {
        append text ", then $wire_text"
      } elseif {$cell_time > 0.05} {
        append text ", then $cell_text"
      }
      return [list $text $summary]
    }
    if {$external > $data} {
      return [list [format "port budget %.3f, then %s" $external [expr {$wire_time > $cell_time ? $wire_text : $cell_text}]] $summary]
    }
    if {$skew > 0.25 * $data} {
      return [list [format "clock skew %+.3f (launch %.3f, capture %.3f)" $skew $launch $capture] $summary]
    }
    if {$wire_time > 0.3 * $data} {
      return [list $wire_text $summary]
    }
    if {$cell_time > 0.3 * $data} {
      return [list $cell_text $summary]
    }
    return [list [format "cell chain of %d cells %.3f, slowest %s" $cells $cell_delay $cell_text] $summary]
  }

  # Hold: what the data delay has to cover.
  set pads 0
  set pad_delay 0.0
  foreach stage $stages {
    lassign $stage kind delay from to
    if {$kind eq "cell" && [string match sg13g2_dlygate* [cell_of $to]]} {
      incr pads
      set pad_delay [expr {$pad_delay + $delay}]
    }
  }
  if {$pads} {
    append summary [format " pads %d %.3f" $pads $pad_delay]
  }
  if {$skew > $check && $skew > 0.0} {
    return [list [format "clock skew %+.3f (launch %.3f, capture %.3f)" $skew $launch $capture] $summary]
  }
  if {$check > 0.3} {
    return [list [format "hold time %.3f at %s" $check [cell_of [lindex $stages end 3]]] $summary]
  }
  return [list [format "short data path %.3f with hold %.3f and skew %+.3f" $data $check $skew] $summary]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# REPORT
# A single path end is reported with the fields of the last report_checks, so a short one sets the load column.
with_output_to_variable unused {report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3}
set out [open $out_file w]
foreach {side delay} {setup max hold min} {
  puts $out "# $level $mode $corner $side"
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack] 0 [expr {$path_count - 1}]]
  if {[llength $ends] == 0} {
    puts $out "no $side paths"
    continue
  }
  foreach path_end $ends {
    set role [expr {[$path_end is_path_delay] ? "${delay}_delay" : [string map {" " _} [$path_end check_role]]}]
    set terms [path_terms $path_end]
    set stages [path_stages $path_end [dict get $terms launch] [dict get $terms input]]
    lassign [dominant [expr {$delay eq "max"}] $terms $stages [ns [$path_end check_crpr]]] cause summary
    puts $out [format "%+.3f %-12s %s -> %s (%s/%s) | %s | %s" [ns [$path_end slack]] $role \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
      $cause $summary]
  }
}
close $out
