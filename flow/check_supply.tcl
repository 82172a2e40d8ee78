# Supply check: every supply pin on its net, and each net one connected grid

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "check_supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "check_supply: $floating supply pins are unconnected"
}

# Cells are not placed yet, so only the grid and the macros are traced here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
