# Moves the clock input of one local gate of the slice onto the gated clock of another, so that its registers
# pass two local gates.
if {$level ne "pcr_slice"} {
  return
}
set local {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend local $inst
  }
}
lassign $local first second
set gated [[$first findITerm GCLK] getNet]
set pin [$second findITerm CLK]
$pin disconnect
$pin connect $gated
puts "fault: [$second getName]/CLK now on [$gated getName]"
