# Each flop is rebuilt as its scan twin (the floorplan's list) under the same name, since the masters differ
# in pins and odb cannot swap them in place. SCD stays open until the chains are stitched after placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin remain: [lrange $left 0 9]"
}
puts "scan_replace: $swapped flops now scan flops"

# LOCAL CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low, which would stop their registers in shift. Each
# gate whose SCE sits on a tie cell's net takes the scan enable instead; the RTL's own gates keep their test enable.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no test enable"
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan_replace: $opened local clock gates take the scan enable"
