# Too much SLVT: every standard cell that has an SLVT twin is swapped to it

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL twin]} continue
  set slvt [$db findMaster $twin]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
