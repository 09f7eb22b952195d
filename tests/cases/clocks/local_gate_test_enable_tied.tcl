# Ties the test enable of one local gate of the slice low again, as synthesis leaves it, so the gate would hold
# its registers' clock off in shift.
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
set low [odb::dbNet_create $block fault_test_enable_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie_low]
[$tie findITerm L_LO] connect $low
set pin [$gate findITerm SCE]
$pin disconnect
$pin connect $low
puts "fault: [$gate getName]/SCE now tied low"
