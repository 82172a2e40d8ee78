# A Gray pointer bit routed the long way: the publish_gray[0] register goes to the south-west
# corner of the core and the cell driving its synchroniser to the north-west corner

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {fifo_write.publish_gray\[0\]*} $name]} {
    set register $inst
  } elseif {$name eq {fifo_read.publish_pointer_sync.g_bit[0].u_first}} {
    set first_stage $inst
  }
}
set driver [[[$first_stage findITerm D] getNet] getFirstOutput]

$register setPlacementStatus PLACED
$register setLocation [$core xMin] [$core yMin]
[$driver getInst] setPlacementStatus PLACED
[$driver getInst] setLocation [$core xMin] [expr {[$core yMax] - 2000}]
puts "moved [$register getName] and [[$driver getInst] getName]"
