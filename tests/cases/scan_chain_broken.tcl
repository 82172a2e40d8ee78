# A broken scan chain: the scan input of the 100th flop of chain 5 is tied low
# (sourced by tests/scan/netlist.tcl after its trace, whose chain_loads it uses)

set net [[[ord::get_db_block] findBTerm "scan_in\[5\]"] getNet]
for {set position 1} {$position <= 100} {incr position} {
  set flop [[lindex [chain_loads $net 0] 0 0] getInst]
  set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] broken_chain_tie]
set low [odb::dbNet_create [ord::get_db_block] broken_chain_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $low
puts "tied the scan input of [$flop getName] low"
