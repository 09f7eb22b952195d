source flow/setup.tcl
set stage $::env(CHECK_STAGE)
set report_file $::env(CHECK_REPORT)
set measure_latency [expr {$stage eq "final"}]

set flop_masters {^sg13g2_s?df}
set gate_masters {^sg13g2_s?lgcp_}
set buffer_masters {^sg13g2_(buf|inv|dlygate)}
set block_clock_pin core_clk
set core_port core_clk
set other_ports {tap_a_clk tap_b_clk pclk}
set regional_pattern u_clkctl.*         ;# the six regional gates, and the only core logic outside them
set local_limit 1                      ;# local gates on the path of any one sink

# LIMITS
# The top holds the specification's clock targets, partitions included. The slice is held to its share of
# them, the budget of its own tree.
set limits {
  pcr_top {
    core  {insertion 5.1 skew 0.7}
    tap_a {insertion 2.7 skew 0.5}
    tap_b {insertion 2.7 skew 0.5}
  }
  pcr_slice {
    core  {insertion 1.7 skew 0.35}
  }
}

# LIBRARIES
# Latency needs every corner's timing views, the slice's own among them, before the database is linked.
if {$measure_latency} {
  set views [expr {[info exists block_views] ? $block_views : "views"}]
  define_corners slow fast
  foreach corner_name {slow fast} {
    lassign [dict get $corner_names $corner_name] cell_view memory_view
    read_liberty -corner $corner_name $platform/lib/$cell_view.lib
    foreach memory $memories {
      read_liberty -corner $corner_name $sram_views/lib/${memory}_$memory_view.lib
    }
    foreach block $block_levels {
      read_liberty -corner $corner_name build/$block/$views/${block}_$corner_name.lib
    }
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A fault script, when given, edits the database in memory before it is checked.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  source $::env(CHECK_FAULT)
}
set out [open $report_file w]
set failures {}

proc say {text} {
  puts $::out $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 20} {
    say "FAIL $text"
  }
}

# CLOCK PATHS
# Each net resolves to its root port and the clock gates passed on the way, walking back through buffers,
# inverters and gates. Anything else in the path ends the walk with a description in place of the port.
set traced {}
proc trace_net {net} {
  if {$net eq "NULL"} {
    return [list "unconnected" {}]
  }
  if {[dict exists $::traced $net]} {
    return [dict get $::traced $net]
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] {}]
    }
  }
  if {$result eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set result [list "undriven net [$net getName]" {}]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::gate_masters $master]} {
        lassign [trace_net [[$inst findITerm CLK] getNet]] root gates
        set result [list $root [concat $gates [list [$inst getName]]]]
      } elseif {[regexp $::buffer_masters $master]} {
        set result [trace_net [[$inst findITerm A] getNet]]
      } else {
        set result [list "$master [$inst getName]" {}]
      }
    }
  }
  dict set ::traced $net $result
  return $result
}

# SINKS
# Flop clock pins, memory clock pins and the clock pins of hardened blocks.
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pins {}
  if {[regexp $flop_masters $master]} {
    set pins {CLK}
    set kind flop
  } elseif {$master in $memories} {
    set pins {A_CLK B_CLK}
    set kind memory
  } elseif {$master in $blocks} {
    set pins [list $block_clock_pin]
    set kind block
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend sinks [list $inst $iterm $kind]
    }
  }
}

# STRUCTURE
# At the top every core sink but those of pcr_clkctl passes exactly one regional gate, and no sink of another
# clock passes one. Inside the slice every sink hangs on the slice clock port.
# Any other gate is a local gate: the RTL's tap, entry and APB gates and those that synthesis infers for register
# enables. A sink passes at most one of them, beside its regional gate.
set count {}
set behind {}
set regional_gates {}
set local_gates {}
set behind_local {}
foreach sink $sinks {
  lassign $sink inst iterm kind
  set name [$inst getName]
  lassign [trace_net [$iterm getNet]] root gates
  dict incr count "$root $kind"
  set regional [lmap gate $gates {expr {[string match $regional_pattern $gate] ? $gate : [continue]}}]
  set local [lmap gate $gates {expr {[string match $regional_pattern $gate] ? [continue] : $gate}}]
  foreach gate $regional {
    dict set regional_gates $gate 1
  }
  foreach gate $local {
    dict set local_gates $gate 1
  }
  if {[llength $local] > 0} {
    dict incr behind_local "$root $kind"
  }
  if {[llength $local] > $local_limit} {
    fail "$name passes [llength $local] local gates ($local)"
  }
  if {$root ne $core_port && $root ni $other_ports} {
    fail "$name/[[$iterm getMTerm] getName] is clocked through $root"
    continue
  }
  if {$design ne "pcr_top"} {
    if {$root ne $core_port} {
      fail "$name is clocked from $root"
    }
    continue
  }
  if {$root ne $core_port} {
    if {[llength $regional] > 0} {
      fail "$name of $root sits behind the core gate [lindex $regional 0]"
    }
    continue
  }
  if {[string match $regional_pattern $name]} {
    if {[llength $regional] > 0} {
      fail "$name of pcr_clkctl sits behind [lindex $regional 0]"
    } else {
      dict incr behind "ungated pcr_clkctl $kind"
    }
  } elseif {[llength $regional] != 1} {
    fail "$name sits behind [llength $regional] regional gates ($regional)"
  } else {
    dict incr behind "[lindex $regional 0] $kind"
  }
}

say "clock sinks of $level ($stage, [llength $sinks] sinks)"
foreach key [lsort [dict keys $count]] {
  say [format "  %-40s %6d" $key [dict get $count $key]]
}
say "local gates: [dict size $local_gates], with the sinks behind them"
foreach key [lsort [dict keys $behind_local]] {
  say [format "  %-40s %6d" $key [dict get $behind_local $key]]
}
if {$design eq "pcr_top"} {
  say "core sinks by regional gate"
  foreach key [lsort [dict keys $behind]] {
    say [format "  %-40s %6d" $key [dict get $behind $key]]
  }
  set gate_count [dict size $regional_gates]
  if {$gate_count != 6} {
    fail "$gate_count regional gates in use, six planned"
  }
  foreach gate [dict keys $regional_gates] {
    lassign [trace_net [[[$block findInst $gate] findITerm CLK] getNet]] root gates
    if {$root ne $core_port || [llength $gates] != 0} {
      fail "regional gate $gate is clocked from $root through [llength $gates] gates"
    }
  }
}
# TEST ENABLES
# In shift every gate must pass the clock, so each test enable comes from scan_en through buffers and an even
# number of inverters. scan_mode would also open it in capture, where its registers must keep their values.
proc test_source {net inverted} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return [test_source [[$inst findITerm A] getNet] $inverted]
      }
      if {[regexp {^sg13g2_inv} $master]} {
        return [test_source [[$inst findITerm A] getNet] [expr {!$inverted}]]
      }
      return "$master [$inst getName]"
    }
  }
  return "no driver"
}
set test_ports {scan_en}
foreach inst [$block getInsts] {
  if {![regexp $gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set source [expr {$test_enable eq "NULL" || [$test_enable getNet] eq "NULL" ? "no test enable" : [test_source [$test_enable getNet] 0]}]
  if {$source ni $test_ports} {
    fail "gate [$inst getName] takes its test enable from $source"
  }
}

set structure_failures [llength $failures]
say "structure: [expr {$structure_failures ? "FAIL, $structure_failures faults" : "pass"}]"

# LATENCY
# Propagated clocks with the routed parasitics, each slice's internal insertion taken from its timing view. The
# timer's figures hold the early and late derates, so its skew is the wider one.
proc latency_of {text clock} {
  set in_clock 0
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set in_clock [expr {$name eq $clock}]
      set rising 0
    } elseif {$in_clock && [string trim $line] eq "rise -> rise"} {
      set rising 1
    } elseif {$in_clock && $rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

if {$measure_latency} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_scaled_spef $build/final/final.spef [file dirname $report_file]/spef_$level
  set raw [open [file rootname $report_file].latency w]
  foreach corner_name {slow fast} {
    with_output_to_variable text [list report_clock_latency -scenes $corner_name -include_internal_latency -digits 3]
    puts $raw "$corner_name\n$text"
    dict for {clock limit} [dict get $limits $design] {
      set figures [latency_of $text $clock]
      if {[llength $figures] != 2} {
        fail "no latency of clock $clock at $corner_name"
        continue
      }
      lassign $figures early late
      set skew [expr {$late - $early}]
      say [format "latency %-5s %-5s earliest %.3f latest %.3f (limit %.2f) skew %.3f (limit %.2f)" $corner_name \
        $clock $early $late [dict get $limit insertion] $skew [dict get $limit skew]]
      if {$late > [dict get $limit insertion]} {
        fail [format "%s insertion %.3f ns at %s over %.2f" $clock $late $corner_name [dict get $limit insertion]]
      }
      if {$skew > [dict get $limit skew]} {
        fail [format "%s skew %.3f ns at %s over %.2f" $clock $skew $corner_name [dict get $limit skew]]
      }
    }
  }
  close $raw
  say "latency: [expr {[llength $failures] > $structure_failures ? "FAIL" : "pass"}]"
} else {
  say "latency: not measured on the placed database of $level"
}

close $out
exit [expr {[llength $failures] ? 1 : 0}]
