source flow/setup.tcl
read_libraries
read_db $build/place/place.odb
set dir $build/place

write_verilog $dir/$level.v

# WITHOUT SCAN OUTPUTS
# The RTL ties the scan outputs low, so the copy for the equivalence proof leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $dir/${level}_no_scan_out.v
