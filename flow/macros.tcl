# Macro placement: context store along the north and south edges of the western half, crossing FIFO near the east edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Room for the ingress register and the context cache at the west edge
set ingress_width 20.0

# Room for the FIFO read side and the DDP port at the east edge
set fabric_width 20.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Place one macro. Origins are on the site grid in x and on the M4 track grid
# in y, so that the macro's M4 pins sit on routing tracks.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place_macro {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Context store: two rows of four, back-to-back pairs. Pins are on the west
# edge of the unmirrored view, so R0 faces west and MY faces east.
set stores [macros_of fakeram_256x64]
if {[llength $stores] != 8} {
  error "macros: expected 8 fakeram_256x64, found [llength $stores]"
}
set store_width [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getHeight]]
set row_left [expr {$core_left + $ingress_width}]
set row_right [expr {$core_left + ($core_right - $core_left) / 2}]
set pair_offsets [list 0.0 [expr {$row_right - $row_left - 2 * $store_width}]]
set row_origins [list [snap [expr {$core_top - $store_height}] 0.048] [snap $core_bottom 0.048]]
set index 0
foreach y $row_origins {
  foreach offset $pair_offsets {
    set x [snap [expr {$row_left + $offset}] 0.054]
    place_macro [lindex $stores $index] $x $y R0
    place_macro [lindex $stores [expr {$index + 1}]] [expr {$x + $store_width}] $y MY
    incr index 2
  }
}

# Crossing FIFO: a column of three facing the write side and a column of two
# facing the read side, back to back, centred on the core's height
set fifos [macros_of fakeregfile_128x64]
if {[llength $fifos] != 5} {
  error "macros: expected 5 fakeregfile_128x64, found [llength $fifos]"
}
set fifo_width [ord::dbu_to_microns [[[lindex $fifos 0] getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[[lindex $fifos 0] getMaster] getHeight]]
set bottom [snap [expr {($core_bottom + $core_top) / 2 - 1.5 * $fifo_height}] 0.048]
set east_column [snap [expr {$core_right - $fabric_width - $fifo_width}] 0.054]
set west_column [expr {$east_column - $fifo_width}]
foreach inst [lrange $fifos 0 2] row {0.0 1.0 2.0} {
  place_macro $inst $west_column [expr {$bottom + $row * $fifo_height}] R0
}
foreach inst [lrange $fifos 3 4] row {0.5 1.5} {
  place_macro $inst $east_column [expr {$bottom + $row * $fifo_height}] MY
}
