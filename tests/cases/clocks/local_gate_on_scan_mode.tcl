# Moves the test enable of one local gate of the slice from scan_en to scan_mode, which would force the gate open
# in capture as well as in shift.
if {$level ne "pcr_slice"} {
  return
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate $inst
    break
  }
}
set pin [$gate findITerm SCE]
$pin disconnect
$pin connect [[$block findBTerm scan_mode] getNet]
puts "fault: [$gate getName]/SCE now on scan_mode"
