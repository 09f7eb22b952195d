source flow/setup.tcl
read_libraries
read_db $build/place/place.odb
set dir $::env(CHECKS_DIR)
file mkdir $dir
set block [ord::get_db_block]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "checks: $text"
}

# UNPLACED INSTANCES
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    if {$unplaced <= 20} {
      puts "checks: unplaced [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
if {$unplaced > 0} {
  fault "$unplaced instances are not placed"
}

# MACROS
# Macros must sit inside the core, on the manufacturing grid, unrotated, fixed and apart from each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is not fixed ([$inst getPlacementStatus])"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fault "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros looked at"

# LEGAL PLACEMENT
if {[catch {check_placement -verbose -report_file_name $dir/placement.rpt} message]} {
  fault "check_placement: $message"
}

# SUPPLY PINS
# Rules stored with the grid are applied again, so a pin that none of them reaches shows as unconnected.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  fault "$open_pins supply pins are unconnected"
}

# POWER GRID
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {[llength $supplies] == 0} {
  fault "the design has no supply net"
}
foreach net_name [lsort $supplies] {
  if {[catch {check_power_grid -net $net_name -error_file $dir/grid_$net_name.rpt} message]} {
    fault "power grid of $net_name: $message"
  }
}

# VERDICT
set out [open $dir/checks.rpt w]
foreach text $faults {
  puts $out $text
}
close $out
if {[llength $faults] > 0} {
  puts "checks: $level placement FAILED with [llength $faults] faults"
  exit 1
}
puts "checks: $level placement passed (supplies [lsort $supplies])"
