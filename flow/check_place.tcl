# Placed design: legal cells and macros, every supply pin on the grid, every endpoint constrained

set block [ord::get_db_block]

# Macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check_place: macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "check_place: macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "check_place: macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "check_place: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
check_placement -verbose

# Supplies, now that every cell is placed. Buffers that placement added have
# their supply pins on no net until they are connected again.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "check_place: $floating supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Constraints: every endpoint timed. OpenSTA lists an endpoint whose only
# paths start at an unclocked pin as unconstrained even where a set_max_delay
# bounds them, as at the reset synchronisers, and one held by case analysis,
# so those are looked up.
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORTS_DIR)/3_check_setup.txt
set report [open $::env(REPORTS_DIR)/3_check_setup.txt]
set untimed {}
foreach line [split [read $report] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object ne "" && [sta::pin_sim_logic_value $object] in {0 1}} continue
  if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
    lappend untimed $name
  }
}
close $report
if {[llength $untimed] > 0} {
  error "check_place: [llength $untimed] endpoints or registers untimed: [lrange $untimed 0 9]"
}
puts "check_place: [llength $macros] macros legal, supplies connected, every endpoint constrained"
