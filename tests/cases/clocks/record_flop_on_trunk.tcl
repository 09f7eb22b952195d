# Moves the clock pin of the record valid flop off the statistics branch onto the ungated trunk.
if {$level ne "pcr_top"} {
  return
}
set flop [[ord::get_db_block] findInst {u_record.tvalid_q$_DFF_PP0_}]
set trunk [[[ord::get_db_block] findBTerm core_clk] getNet]
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $trunk
puts "fault: [$flop getName]/CLK now on [$trunk getName]"
