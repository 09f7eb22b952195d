proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc distance {from to} {
  lassign [pin_xy $from] x0 y0
  lassign [pin_xy $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# A flat timer session has no layout database, and there a memory or a block is known by its cell name.
proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  if {[catch {[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock} block]} {
    return [string match {RM_IHPSG13_*} [get_property [$pin instance] ref_name]]
  }
  return $block
}

# PATH TERMS
# Clock latencies, external delays and the check come from the path's own report, the stages from its points.
proc path_terms {path_end} {
  with_output_to_variable text {sta::report_path_end $path_end}
  set terms [dict create launch 0.0 capture 0.0 input 0.0 output 0.0 check 0.0 loads {}]
  set latencies {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      lappend latencies $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(input|output) external delay} $line -> delay side]} {
      dict set terms $side [expr {abs($delay)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library \S+ time} $line -> delay]} {
      dict set terms check $delay
    } elseif {[regexp {^\s*[0-9]+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)} $line -> cap pin]} {
      dict set terms loads $pin [expr {$cap * 1000}]
    }
  }
  if {[llength $latencies] == 2} {
    dict set terms launch [lindex $latencies 0]
    dict set terms capture [lindex $latencies 1]
  } elseif {[llength $latencies] == 1} {
    dict set terms capture [lindex $latencies 0]
  }
  return $terms
}

# One stage per cell arc and per wire, in order, from the points of the path. A path that starts at a port or
# at a memory output has its first arc before the first point.
proc path_stages {path_end launch input} {
  set points [get_property $path_end points]
  set stages {}
  set previous [get_property [lindex $points 0] pin]
  set time [get_property [lindex $points 0] arrival]
  set lead [expr {$time - $launch - $input}]
  if {[$previous is_top_level_port]} {
    lappend stages [list port $lead $previous $previous]
  } elseif {[sta::pin_direction $previous] eq "output"} {
    lappend stages [list [expr {[is_macro $previous] ? "macro" : "cell"}] $lead $previous $previous]
  }
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - $time}]
    set time [get_property $point arrival]
    if {![$pin is_top_level_port] && ![$previous is_top_level_port]
        && [get_full_name [$pin instance]] eq [get_full_name [$previous instance]]} {
      lappend stages [list cell $delay $previous $pin]
    } else {
      lappend stages [list wire $delay $previous $pin]
    }
    set previous $pin
  }
  return $stages
}
