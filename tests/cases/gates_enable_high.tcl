# A context macro whose clock gate never closes: the enable of the first
# context gate is tied high (sourced by tests/gates/netlist.tcl after the
# chain trace)

set block [ord::get_db_block]
set gate [$block findInst {cache.store.g_bank\[0\].g_half\[0\].sram.clock_gate.u_icg}]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] gate_enable_tie]
set high [odb::dbNet_create $block gate_enable_high]
[$tie findITerm H] connect $high
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $high
puts "tied the enable of [$gate getName] high"
