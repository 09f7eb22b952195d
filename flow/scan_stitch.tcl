set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Follows a clock net back through gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK DOMAIN
set domain_of_port {}
foreach {domain port} $scan_clocks {
  dict set domain_of_port $port $domain
}
set flops_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_of_port $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which no chain takes"
  }
  dict lappend flops_of [dict get $domain_of_port $port] $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CHAIN ORDER
# A domain's flops are split west to east between its chains. Each chain runs in upright strokes, up
# one column and down the next, with an even number of strokes so that it ends where it started.
proc stroke_order {flops column} {
  set points [lmap inst $flops {list $inst {*}[location $inst]}]
  set points [lsort -real -index 1 $points]
  set west [lindex $points 0 1]
  set width [expr {[lindex $points end 1] - $west + 1e-3}]
  set strokes [expr {max(2, 2 * round($width / (2.0 * $column)))}]
  set members [lrepeat $strokes {}]
  foreach point $points {
    set stroke [expr {min($strokes - 1, int(([lindex $point 1] - $west) / ($width / $strokes)))}]
    lset members $stroke [concat [lindex $members $stroke] [list $point]]
  }
  set ordered {}
  for {set stroke 0} {$stroke < $strokes} {incr stroke} {
    set direction [expr {$stroke % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach point [lsort -real $direction -index 2 [lindex $members $stroke]] {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# The last flop of a chain drives the scan output, so it must not be a synchronizer's first stage.
proc settle_chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set chains {}
dict for {domain flops} $flops_of {
  set indexes {}
  foreach {index chain_domain} $scan_chains {
    if {$chain_domain eq $domain} {
      lappend indexes $index
    }
  }
  if {[llength $indexes] == 0} {
    error "no scan chain is planned for clock domain $domain"
  }
  set by_x [lsort -real -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set count [llength $by_x]
  set parts [llength $indexes]
  for {set position 0} {$position < $parts} {incr position} {
    set index [lindex $indexes $position]
    set first [expr {$count * $position / $parts}]
    set last [expr {$count * ($position + 1) / $parts - 1}]
    set members [lmap point [lrange $by_x $first $last] {lindex $point 0}]
    dict set chains $index [list $domain [settle_chain_end [stroke_order $members $scan_column]]]
  }
}

# STITCH
set record [open $build/place/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain members
  set source [port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set source [output_net $inst Q]
  }

  # The RTL ties the scan output low; the last flop takes the port over and the tie goes.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts $record "chain $index $domain [llength $members]"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
  puts "scan_stitch: chain $index ($domain) [llength $members] flops, ends on [[lindex $members end] getName]"
}
close $record
