proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK ARRIVALS
# Early and late arrival of the rising edge of a clock at a pin, derates included.
proc edge_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {$values eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

# CLOCK NETWORK
# Clock pins of registers, memories, slices and gates behind a clock net, followed through buffers, inverters
# and delay cells. Antenna diodes on the way are left out.
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
                || [[$inst getMaster] getName] eq $::gate_master} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Core sinks grouped by branch: the regional gates' outputs and what each reaches, and the ungated registers.
proc core_branches {} {
  set block [ord::get_db_block]
  set branches {}
  set ungated {}
  foreach iterm [sinks_of [$block findNet core_clk]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::gate_master && [string match $::gate_pattern [$inst getName]]} {
      set gclk [$inst findITerm GCLK]
      set sinks [sinks_of [$gclk getNet]]
      set branch front_end
      foreach sink $sinks {
        set master [[$sink getInst] getMaster]
        if {[$master getName] in $::blocks} {
          set branch [string map {u_ ""} [[$sink getInst] getName]]
        } elseif {[$master getName] eq $::stats_master && $branch eq "front_end"} {
          set branch stats
        }
      }
      dict set branches $branch gate $gclk
      dict set branches $branch sinks $sinks
    } else {
      lappend ungated $iterm
    }
  }
  dict set branches ungated sinks $ungated
  return $branches
}

# SLICE INSERTION
# The clock port to register latency of a slice, earliest and latest, from the min and max clock tree path
# tables of its timing view at the given port slew.
proc view_insertion {corner_name slew} {
  if {![info exists ::view_tables($corner_name)]} {
    set block [lindex $::block_levels 0]
    set file [open build/$block/$::block_views/${block}_$corner_name.lib]
    set text [read $file]
    close $file
    set templates {}
    foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
      dict set templates $name [split $index ,]
    }
    set start [string first {pin("core_clk")} $text]
    set tables {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
      if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text all template values]} {
        error "no ${kind}_clock_tree_path for core_clk in the $corner_name view of $block"
      }
      dict set tables $kind [list [dict get $templates $template] [split $values ,]]
    }
    set ::view_tables($corner_name) $tables
  }
  set result {}
  foreach kind {min max} {
    lassign [dict get $::view_tables($corner_name) $kind] index values
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
      incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $result
}

# BRANCH LATENCY
# Arrival of every sink of a branch at one corner, midway between early and late. A slice's clock port
# stands for its registers, so the view's earliest and latest insertion are added to it.
proc branch_arrivals {sinks corner_name {clock core}} {
  set arrivals {}
  foreach iterm $sinks {
    set pin [sta::db_to_sta_pin $iterm]
    lassign [edge_arrival $pin $clock $corner_name] early late
    set mid [expr {($early + $late) / 2}]
    if {[[[$iterm getInst] getMaster] getName] in $::blocks} {
      lassign [view_insertion $corner_name [pin_slew $pin $corner_name]] first last
      lappend arrivals [list $iterm [expr {$mid + $first}] [expr {$mid + $last}] [expr {$late + $last}]]
    } else {
      lappend arrivals [list $iterm $mid $mid $late]
    }
  }
  return $arrivals
}

proc branch_mean {sinks corner_name {clock core}} {
  set total 0.0
  foreach arrival [branch_arrivals $sinks $corner_name $clock] {
    lassign $arrival iterm first last
    set total [expr {$total + ($first + $last) / 2}]
  }
  return [expr {$total / [llength $sinks]}]
}

# PADDING
# Delay cells go in front of the first cell of a branch until the mean arrival of its sinks at the slow corner
# comes within the tolerance of the target, the largest cell that still fits first. A pad takes over the
# dont_touch marks of the cell and net that it goes in front of. On global routes each pad is routed
# incrementally before the branch is measured again. On a routed design the pads are chosen by their nominal
# delays alone, and the caller routes them together. A pad may overshoot the target by the overshoot given, by
# default the tolerance. Returns the cells added.
proc pad_branch {head sinks clock target name {estimate placement} {overshoot ""}} {
  if {$overshoot eq ""} {
    set overshoot $::latency_tolerance
  }
  set block [ord::get_db_block]
  set added {}
  set gap [expr {$target - [branch_mean $sinks slow $clock]}]
  while {1} {
    set chosen ""
    foreach {cell delay} $::pad_cells {
      if {$delay <= $gap + $overshoot} {
        set chosen $cell
        break
      }
    }
    if {$gap <= $::latency_tolerance || $chosen eq ""} {
      return $added
    }
    if {$estimate eq "global_routing"} {
      global_route -start_incremental
    }
    set input_pin [expr {[[$head getMaster] getName] eq $::gate_master ? "CLK" : "A"}]
    set input [[$head findITerm $input_pin] getNet]
    set kept_cell [$head isDoNotTouch]
    set kept_net [$input isDoNotTouch]
    $head setDoNotTouch 0
    $input setDoNotTouch 0
    set x [microns [[$head getBBox] xMin]]
    set y [microns [[$head getBBox] yMin]]
    set pad_name ${name}_pad_[llength $added]
    set pad [insert_buffer -buffer_cell $chosen -load_pins [get_full_name [sta::db_to_sta_pin [$head findITerm $input_pin]]] \
      -location [list $x $y] -buffer_name $pad_name -net_name $pad_name]
    set pad [$block findInst [get_full_name $pad]]
    foreach inst [list $head $pad] {
      $inst setDoNotTouch $kept_cell
    }
    foreach net [list [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]] {
      $net setDoNotTouch $kept_net
    }
    set head $pad
    lappend added $head
    if {$estimate eq "routed"} {
      set gap [expr {$gap - $delay}]
      continue
    }
    if {$estimate eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    estimate_parasitics -$estimate
    set gap [expr {$target - [branch_mean $sinks slow $clock]}]
  }
}

# SLICE LIFT
# A slice's bank clock pins arrive up to 0.1 ns before its registers' mean. A slice is aimed this far above the
# top's registers, so that the middle of its banks' range lands on their target: half the sum of the earliest
# and latest bank offsets in the slice's clock record at slow, negated.
proc slice_lift {} {
  set block [lindex $::block_levels 0]
  set source [open build/$block/$::block_views/${block}_slow.clock]
  set offsets {}
  foreach line [split [read $source] \n] {
    if {[regexp {bank_latency_ns \S+ [0-9.]+ off_mean ([-+0-9.]+)} $line -> offset]} {
      lappend offsets $offset
    }
  }
  close $source
  if {$offsets eq ""} {
    error "no bank latency in the slow clock record of $block"
  }
  return [expr {-([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
}

# CORE BALANCE
# Every branch is brought to the latest one at the slow corner, the slices with their own insertion from the
# view and aimed higher by the slice lift. A branch is padded in front of the first cell behind its gate, or
# behind the root for the ungated one. Returns the pad cells.
proc balance_core {estimate} {
  set block [ord::get_db_block]
  set core [core_branches]
  set lift [slice_lift]
  set means {}
  set aims {}
  foreach branch [dict keys $core] {
    dict set means $branch [branch_mean [dict get $core $branch sinks] slow]
    dict set aims $branch [expr {[string match slice_* $branch] ? $lift : 0.0}]
  }
  set target [tcl::mathfunc::max {*}[lmap branch [dict keys $core] {
    expr {[dict get $means $branch] - [dict get $aims $branch]}
  }]]
  puts [format "core target %.3f ns, slices %+.3f ns above it" $target $lift]
  foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set pads {}
  foreach branch [dict keys $core] {
    set start [expr {[dict exists $core $branch gate] ? [[dict get $core $branch gate] getNet] : $root_net}]
    foreach iterm [$start getITerms] {
      if {[$iterm isInputSignal] && [passes_clock [$iterm getInst]]} {
        set head [$iterm getInst]
      }
    }
    set aim [expr {$target + [dict get $aims $branch]}]
    set added [pad_branch $head [dict get $core $branch sinks] core $aim core_${branch}_$estimate $estimate]
    lappend pads {*}$added
    puts [format "  %s: %.3f ns, %d pad cells" $branch [dict get $means $branch] [llength $added]]
  }
  return $pads
}

# TAP AND APB BALANCE
# The registers straight on a clock, behind the buffer named after the clock, and those behind each of its
# gates are brought to the latest of these groups, the gates padded at their clock pins. Returns the pad cells.
# On the routed trunk a pad came out up to 0.05 ns slower than its nominal delay, and aiming each round at its
# latest group then raised every tap_a group round by round, from 2.467 to 2.736 ns. There the first round's
# target stands for every round, and a pad may not overshoot it.
set routed_targets [dict create]
proc balance_clock {clock port estimate} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_free\[0-9\]+\$" [$inst getName]]} {
      dict set groups $inst [sinks_of [[$inst findITerm X] getNet]]
    }
  }
  foreach iterm [sinks_of [$block findNet $port]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::gate_master} {
      dict set groups $inst [sinks_of [[$inst findITerm GCLK] getNet]]
    }
  }
  set means {}
  foreach head [dict keys $groups] {
    lappend means [branch_mean [dict get $groups $head] slow $clock]
  }
  set target [tcl::mathfunc::max {*}$means]
  set overshoot ""
  if {$estimate eq "routed"} {
    if {[dict exists $::routed_targets $clock]} {
      set target [dict get $::routed_targets $clock]
    }
    dict set ::routed_targets $clock $target
    set overshoot 0.0
  }
  set pads {}
  foreach head [dict keys $groups] mean $means {
    lappend pads {*}[pad_branch $head [dict get $groups $head] $clock $target ${clock}_$estimate $estimate $overshoot]
  }
  puts [format "%s: %d groups from %.3f to %.3f ns, %d pad cells" $clock [llength $means] \
    [tcl::mathfunc::min {*}$means] $target [llength $pads]]
  return $pads
}

# TRUNK REPORT
# Latency at every regional gate output and slice clock port, the spread of every branch, and the insertion
# and skew over all core sinks with the slices' own insertion; then the tap and pclk trees. Returns the limits
# that are broken.
proc write_trunk_report {file} {
  set branches [core_branches]
  set out [open $file w]
  set broken {}
  foreach corner_name $::repair_corners {
    puts $out "CORNER $corner_name"
    set everything {}
    set registers {}
    set srams {}
    foreach branch [lsort [dict keys $branches]] {
      if {[dict exists $branches $branch gate]} {
        set gclk [sta::db_to_sta_pin [dict get $branches $branch gate]]
        lassign [edge_arrival $gclk core $corner_name] early late
        puts $out [format "  gate %-10s %-48s early %.3f late %.3f" $branch [get_full_name $gclk] $early $late]
      }
    }
    foreach branch [lsort [dict keys $branches]] {
      set arrivals [branch_arrivals [dict get $branches $branch sinks] $corner_name]
      set firsts {}
      set lasts {}
      foreach arrival $arrivals {
        lassign $arrival iterm first last late
        lappend firsts $first
        lappend lasts $last
        lappend everything $arrival
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $::blocks} {
          set pin [sta::db_to_sta_pin $iterm]
          lassign [edge_arrival $pin core $corner_name] pin_early pin_late
          lassign [view_insertion $corner_name [pin_slew $pin $corner_name]] view_first view_last
          puts $out [format "  port %-10s %-48s early %.3f late %.3f slice insertion %.3f to %.3f" \
            $branch [get_full_name $pin] $pin_early $pin_late $view_first $view_last]
        } elseif {[$master isBlock]} {
          lappend srams $arrival
        } else {
          lappend registers [expr {($first + $last) / 2}]
        }
      }
      set mean [expr {([tcl::mathop::+ {*}$firsts] + [tcl::mathop::+ {*}$lasts]) / (2.0 * [llength $firsts])}]
      puts $out [format "  branch %-10s sinks %4d  min %.3f mean %.3f max %.3f" $branch [llength $arrivals] \
        [tcl::mathfunc::min {*}$firsts] $mean [tcl::mathfunc::max {*}$lasts]]
    }
    set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    foreach arrival $srams {
      lassign $arrival iterm first last
      puts $out [format "  sram %-48s %.3f off target %+.3f" [get_full_name [sta::db_to_sta_pin $iterm]] \
        $first [expr {$first - $target}]]
    }
    set firsts [lmap arrival $everything {lindex $arrival 1}]
    set lasts [lmap arrival $everything {lindex $arrival 2}]
    set lates [lmap arrival $everything {lindex $arrival 3}]
    set skew [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$firsts]}]
    set insertion [tcl::mathfunc::max {*}$lates]
    if {$skew > $::core_skew_limit} {
      lappend broken [format "core skew %.3f ns at %s" $skew $corner_name]
    }
    if {$insertion > $::insertion_limit} {
      lappend broken [format "core insertion %.3f ns at %s" $insertion $corner_name]
    }
    puts $out [format "  core sinks %d  register target %.3f  earliest %.3f  latest %.3f  skew %.3f (limit %.2f)" \
      [llength $everything] $target [tcl::mathfunc::min {*}$firsts] [tcl::mathfunc::max {*}$lasts] $skew $::core_skew_limit]
    puts $out [format "  core insertion, late, at most %.3f (limit %.2f)" $insertion $::insertion_limit]
    foreach clock {tap_a tap_b pclk} {
      set mids {}
      set lates {}
      set free {}
      set gate_means {}
      foreach iterm [sinks_of [[ord::get_db_block] findNet [dict get {tap_a tap_a_clk tap_b tap_b_clk pclk pclk} $clock]]] {
        set inst [$iterm getInst]
        set gated [expr {[[$inst getMaster] getName] eq $::gate_master}]
        set sinks [expr {$gated ? [sinks_of [[$inst findITerm GCLK] getNet]] : [list $iterm]}]
        set group {}
        foreach sink $sinks {
          lassign [edge_arrival [sta::db_to_sta_pin $sink] $clock $corner_name] early late
          lappend mids [expr {($early + $late) / 2}]
          lappend group [expr {($early + $late) / 2}]
          lappend lates $late
        }
        if {$gated} {
          lappend gate_means [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
        } else {
          lappend free {*}$group
        }
      }
      set insertion [tcl::mathfunc::max {*}$lates]
      set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
      set limits ""
      if {$clock ne "pclk"} {
        set limits [format " (limits %.2f and %.2f)" $::tap_insertion_limit $::tap_skew_limit]
        if {$insertion > $::tap_insertion_limit || $skew > $::tap_skew_limit} {
          lappend broken [format "%s insertion %.3f ns, skew %.3f ns at %s" $clock $insertion $skew $corner_name]
        }
      }
      puts $out [format "  clock %-6s sinks %4d  insertion, late, at most %.3f  skew %.3f%s" $clock [llength $mids] \
        $insertion $skew $limits]
      puts $out [format "    ungated registers %d mean %.3f, %d gates with means %.3f to %.3f" [llength $free] \
        [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [llength $gate_means] \
        [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
    }
  }
  close $out
  return $broken
}
