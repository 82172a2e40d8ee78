# Synchroniser inputs, before repair_design

# A first stage whose data comes from another cell gets a buffer of its own
# beside it. Repair cannot put a buffer in front of a held pin (RSZ-3006), and
# the crossing net in front of it can run 100 um when global placement leaves
# the source register far away. Behind the buffer the net is free to repair.
# This runs before the stage estimates parasitics: insert_buffer after
# global placement's estimate stops with EST-0104.
set block [ord::get_db_block]
set synchroniser_master DFFHQNx1_ASAP7_75t_SL
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synchroniser_master || ![string match *u_first [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -load_pins [sta::find_pin "[$inst getName]/D"] -buffer_cell BUFx2_ASAP7_75t_SL \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [[$inst getMaster] getHeight]}]]] \
    -buffer_name sync_input_buffer -net_name sync_input
  $inst setDoNotTouch $held
  incr buffered
}
puts "synchronizers: $buffered first stages behind a buffer of their own"
