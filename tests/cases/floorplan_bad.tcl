# A placed design that breaks the floorplan: the first context SRAM is turned
# to R180, so that its pins face the core edge, and in_tvalid moves north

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
