source flow/stage.tcl
source flow/top_clock.tcl
set report_file $::env(CHECK_REPORT)

# ROUTED TOP
# The final database with the slice's views at both corners and the extracted parasitics.
foreach corner_name $repair_corners {
  foreach block_name $block_levels {
    read_liberty -corner $corner_name build/$block_name/$block_views/${block_name}_$corner_name.lib
  }
}
open_stage $build/final/final.odb
read_scaled_spef $build/final/final.spef [file dirname $report_file]/spef
set block [ord::get_db_block]

# TRUNK
# Gates, slice clock ports, branches, the statistics SRAMs, core insertion and skew, tap and pclk trees, written
# by the same procedure as the flow's own report.
set base [file rootname $report_file].base
set broken [write_trunk_report $base]
set source [open $base]
set trunk [read $source]
close $source
set out [open $report_file w]
puts -nonewline $out $trunk
puts $out [format "LIMITS\n  %s" [expr {[llength $broken] ? [join $broken "\n  "] : "none broken"}]]

# SLICE SRAM CLOCK PINS
# The flat figure, from the top and all four slice copies timed as one design, is the one judged. Beside it
# stands the estimate from the slice port's arrival here and the bank's latency in the slice's clock record.
set flat {}
set source [open $::env(CHECK_FLAT)]
foreach line [split [read $source] \n] {
  if {[llength $line] == 4 && [lindex $line 1] eq "target"} {
    dict set flat [lindex $line 0] target [lindex $line 3]
  } elseif {[llength $line] == 5 && [lindex $line 1] eq "sram"} {
    dict set flat [lindex $line 0] pins [lindex $line 2] [lrange $line 3 4]
  }
}
close $source

set bank_latency {}
foreach corner_name $repair_corners {
  set source [open build/$block_levels/$block_views/${block_levels}_$corner_name.clock]
  foreach line [split [read $source] \n] {
    if {[regexp {bank_latency_ns (\S+) ([0-9.]+)} $line -> pin latency]} {
      dict set bank_latency $corner_name $pin $latency
    }
  }
  close $source
}

puts $out "SRAM CLOCK PINS"
foreach corner_name $repair_corners {
  if {![dict exists $flat $corner_name target] || ![dict exists $bank_latency $corner_name]} {
    error "no flat SRAM arrivals or slice clock record at $corner_name"
  }
  set target [dict get $flat $corner_name target]
  puts $out [format "  CORNER %s  register target %.3f (flat, the top's core registers)  budget %.2f" \
    $corner_name $target $sram_skew_limit]
  set worst 0.0
  set count 0
  dict for {name arrival} [dict get $flat $corner_name pins] {
    lassign $arrival early late
    set mid [expr {($early + $late) / 2}]
    set off [expr {$mid - $target}]
    set worst [expr {max($worst, abs($off))}]
    incr count
    set estimate ""
    if {[regexp {^(u_slice_\d+)/(.*)$} $name -> slice bank_pin]} {
      set port [sta::db_to_sta_pin [[$block findInst $slice] findITerm core_clk]]
      lassign [edge_arrival $port core $corner_name] port_early port_late
      if {![dict exists $bank_latency $corner_name $bank_pin]} {
        error "no latency of $bank_pin in the slice's $corner_name clock record"
      }
      set sum [expr {($port_early + $port_late) / 2 + [dict get $bank_latency $corner_name $bank_pin]}]
      set estimate [format "  port+record %.3f (%+.3f)" $sum [expr {$sum - $mid}]]
    }
    set over [expr {abs($off) > $sram_skew_limit ? "  over budget" : ""}]
    puts $out [format "  sram %-42s early %.3f late %.3f mid %.3f off target %+.3f%s%s" $name $early $late $mid \
      $off $estimate $over]
  }
  if {$count != 22} {
    error "$count SRAM clock pins at $corner_name, 22 expected"
  }
  puts $out [format "  %d clock pins of 19 SRAMs, farthest from the target %.3f (budget %.2f)" $count $worst \
    $sram_skew_limit]
}

# ENABLE TIMING
# Each regional gate's enable register to the gate's enable pin, setup at slow and hold at fast.
puts $out "ENABLE TIMING"
set branches [core_branches]
foreach branch [lsort [dict keys $branches]] {
  if {![dict exists $branches $branch gate]} {
    continue
  }
  set gate [[dict get $branches $branch gate] getInst]
  set enable_pin [sta::db_to_sta_pin [$gate findITerm GATE]]
  set figures {}
  foreach {corner_name delay} {slow max fast min} {
    set ends [find_timing_paths -to $enable_pin -scenes $corner_name -path_delay $delay]
    if {[llength $ends] != 1} {
      error "no $delay path to [get_full_name $enable_pin] at $corner_name"
    }
    set path_end [lindex $ends 0]
    set start [$block findInst [get_full_name [[get_property $path_end startpoint] instance]]]
    if {$start eq "NULL" || [$start findITerm CLK] eq "NULL"} {
      error "the enable of [$gate getName] does not start at a register"
    }
    lassign [edge_arrival [sta::db_to_sta_pin [$start findITerm CLK]] core $corner_name] clock_early clock_late
    set clock [expr {$delay eq "max" ? $clock_late : $clock_early}]
    lappend figures $corner_name [list [string map {\\ ""} [$start getName]] $clock [get_property $path_end arrival] \
      [get_property $path_end required] [get_property $path_end slack]]
  }
  puts $out [format "  gate %-10s enable %s" $branch [lindex [dict get $figures slow] 0]]
  foreach {corner_name label} {slow "setup, register clock late " fast "hold, register clock early"} {
    lassign [dict get $figures $corner_name] register clock arrival required slack
    puts $out [format "    %-4s %s %.3f  arrival %.3f  required %.3f  slack %+.3f" $corner_name $label $clock \
      $arrival $required $slack]
  }
}
close $out
file delete $base
puts "trunk report: written to $report_file"
