# Placed design and flow settings against the floorplan and scan targets
#   PLACED=build/flow/.../3_place.odb [CASE=tests/cases/x.tcl] openroad -exit scripts/check_floorplan.tcl

read_db $::env(PLACED)
set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}

set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $item $detail]
  } else {
    puts [format "FAIL %-22s %s" $item $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Flow settings, read from the flow's own configuration
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Outline: 1.4:1 wide, 48% of cells and macros over the core
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 1.4) < 0.014}] aspect [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]
result [expr {[dict get $settings CORE_UTILIZATION] == 48}] outline_setting "CORE_UTILIZATION [dict get $settings CORE_UTILIZATION]"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The outline is sized at 48% from the netlist with scan flops. Placement adds
# taps and buffers, which may take it a few points higher, never lower.
result [expr {$utilisation >= 47.5 && $utilisation <= 56.0}] utilisation [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]

# Macros: eight context SRAMs in back-to-back pairs along the north and south
# edges of the western half, five FIFO SRAMs as columns of three and two near
# the east edge, centred
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set stores {}
set fifos {}
foreach inst $macros {
  set box [$inst getBBox]
  set entry [list [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend stores $entry }
    fakeregfile_128x64 { lappend fifos $entry }
  }
}
result [expr {[llength $stores] == 8 && [llength $fifos] == 5}] macro_count "[llength $stores] fakeram_256x64, [llength $fifos] fakeregfile_128x64"

set bad {}
foreach row [list $core_top $core_bottom] {
  set members [lsort -real -index 2 [lmap entry $stores {
    lassign $entry name orient x0 y0 x1 y1
    if {abs($y1 - $row) > 2.2 && abs($y0 - $row) > 2.2} continue
    set entry
  }]]
  if {[llength $members] != 4} {
    lappend bad "[llength $members] SRAMs on the row at y $row"
    continue
  }
  foreach {left right} $members {
    lassign $left left_name left_orient lx0 ly0 lx1
    lassign $right right_name right_orient rx0
    if {$left_orient ne "R0" || $right_orient ne "MY" || abs($rx0 - $lx1) > 0.06} {
      lappend bad "$left_name $left_orient and $right_name $right_orient are no back-to-back pair"
    }
  }
  foreach entry $members {
    lassign $entry name orient x0 y0 x1
    if {$x1 > ($core_left + $core_right) / 2 + 0.1 || $x0 < $core_left + 10.0} {
      lappend bad "$name lies outside the western half, clear of the ingress region"
    }
  }
}
set west [lsort -real -index 3 [lmap entry $fifos { if {[lindex $entry 1] ne "R0"} continue; set entry }]]
set east [lsort -real -index 3 [lmap entry $fifos { if {[lindex $entry 1] ne "MY"} continue; set entry }]]
if {[llength $west] != 3 || [llength $east] != 2} {
  lappend bad "FIFO columns hold [llength $west] R0 and [llength $east] MY SRAMs"
} else {
  set west_x [lindex $west 0 4]
  set east_x [lindex $east 0 2]
  set centre [expr {([lindex $west 0 3] + [lindex $west 2 5]) / 2}]
  if {abs($west_x - $east_x) > 0.06 || abs($centre - ($core_bottom + $core_top) / 2) > 1.0 || $core_right - [lindex $east 0 4] > 30.0} {
    lappend bad "FIFO block is not back to back, centred and near the east edge"
  }
}
result [expr {[llength $bad] == 0}] macro_orientation [expr {[llength $bad] ? [join $bad "; "] : "pairs R0|MY, FIFO columns R0|MY"}]

# Keep-outs: no cell within the row halo of a macro, and none in a channel
# narrower than 14 um
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {box zone} {
  lassign $zone zx0 zy0 zx1 zy1
  return [expr {[um [$box xMin]] < $zx1 - 0.001 && $zx0 < [um [$box xMax]] - 0.001 &&
                [um [$box yMin]] < $zy1 - 0.001 && $zy0 < [um [$box yMax]] - 0.001}]
}

# Rows: none may reach into a keep-out, at any stage
set row_intruders 0
foreach row [$block getRows] {
  foreach zone $zones {
    if {[overlaps [$row getBBox] $zone]} {
      incr row_intruders
      break
    }
  }
}
result [expr {$row_intruders == 0}] keep_out_rows "$row_intruders rows reach into macro halos or narrow channels"

# Cells: judged once they are legalised, since global placement may leave
# some across a halo's edge for the legaliser to move
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  puts "keep_outs: cells not judged on a globally placed database"
} else {
  set intruders 0
  foreach inst $cells {
    foreach zone $zones {
      if {[overlaps [$inst getBBox] $zone]} {
        incr intruders
        if {$intruders <= 5} {
          set box [$inst getBBox]
          puts "  [$inst getName] at [format %.2f,%.2f [um [$box xMin]] [um [$box yMin]]] lies in a keep-out"
        }
        break
      }
    }
  }
  result [expr {$intruders == 0}] keep_outs "$intruders cells in macro halos or narrow channels, [llength [$block getBlockages]] channel blockages"
}

# Macro clock gates: each macro clock pin driven by a clock gate within 10 um
# of the pin, so that the gate's unbuffered output stays short
set far {}
set gated 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend far "$name has no clock gate"
      continue
    }
    set pin [$iterm getBBox]
    set gate [[$driver getInst] getBBox]
    set distance [expr {int(abs(([$gate xMin] + [$gate xMax] - [$pin xMin] - [$pin xMax]) / 2.0) +
                        abs(([$gate yMin] + [$gate yMax] - [$pin yMin] - [$pin yMax]) / 2.0))}]
    if {[um $distance] > 10.0} {
      lappend far [format "%s's gate lies %.1f um away" $name [um $distance]]
    } else {
      incr gated
    }
  }
}
result [expr {[llength $far] == 0 && $gated > 0}] macro_clock_gates \
  [expr {[llength $far] ? [join $far "; "] : "$gated macro clock pins, each with its gate within 10 um"}]

# Pin sides: ingress west, DDP port east, everything else south
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match ddp_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "in_* west, ddp_* east, the rest south"}]

# Routing layers: signals on M2 to M7, supply straps on M7 at most with block pins there
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set layers_ok [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && $top_layer eq "M7"}]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        set layers_ok 0
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {$layers_ok && $supply_pins eq "M7"}] routing_layers "signals [dict get $settings MIN_ROUTING_LAYER] to $top_layer, supply pins on $supply_pins"

# Scan chains: scan_in[i] to scan_out[i] through SI pins, buffers and
# inverters, each chain in one clock domain
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set pin
    }]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]QN} $master] && ![string match *_SL $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [llength [$clock getBTerms]] == 0} {
      incr plain_flops
      puts "  [$inst getName] ($master) is a plain flop off the chains"
    }
  }
}
result [expr {$plain_flops == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $plain_flops plain flops outside the controllers and synchronisers"

set chains {}
set on_chains 0
set chain_problems {}
set unstitched 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set ended ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [loads_of $net]
    if {[llength $next] != 1} {
      if {[llength $next] == 0} {
        set ended "open after $length flops"
      } else {
        set ended "forks after $length flops"
      }
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} {
        set ended "ends on [$next getName]"
      } else {
        set ended ok
      }
      break
    }
    set flop [$next getInst]
    lappend domains [clock_root [$flop findITerm CLK]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {$ended ne "ok"} {
    if {$length == 0} {
      incr unstitched
    }
    lappend chain_problems "chain $index $ended"
  } elseif {[llength $domains] != 1} {
    lappend chain_problems "chain $index mixes [join $domains {, }]"
  } else {
    dict lappend chains [lindex $domains 0] $length
    incr on_chains $length
  }
}
if {$unstitched == $index} {
  result 0 scan_chains "$index chains unstitched: SI pins are not yet on any chain"
} else {
  set balance {}
  dict for {domain lengths} $chains {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      lappend chain_problems "$domain chains unbalanced ($lengths)"
    }
    lappend balance "$domain [llength $lengths]x[tcl::mathfunc::max {*}$lengths]"
  }
  if {$on_chains != $scan_flops} {
    lappend chain_problems "$on_chains of $scan_flops scan flops on chains"
  }
  result [expr {$index == 16 && [llength $chain_problems] == 0}] scan_chains [expr {[llength $chain_problems] ? [join $chain_problems "; "] : "$index chains: [join $balance {, }]"}]
}

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
