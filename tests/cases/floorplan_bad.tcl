# A placed design that breaks the floorplan: the first context SRAM is turned
# to R180, so that its pins face the core edge, in_tvalid moves north, and the
# first FIFO macro's read clock gate moves 50 um from its pin

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

set die [[ord::get_db_block] getDieArea]
set pin [lindex [[[ord::get_db_block] findBTerm in_tvalid] getBPins] 0]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm in_tvalid]]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_fifo*0*.sram.read_clock_gate.u_icg} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 50000}] $y
    break
  }
}
