# Instance boxes of a placed database, for the placement picture
#   ODB=... OUT=... openroad -no_init -exit scripts/dump_placement.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set kind [expr {[$master isBlock] ? "macro" : ([string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]] ? "flop" : "cell")}]
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
