# After the tree: constraints read again, macro clock pins on the register tree, timing repair

set block [ord::get_db_block]

# Synchroniser pairs on one leaf
# The builder may hang the two stages of a pair on different leaf nets. The
# skew between leaves then comes straight off the pair's hold, which no
# buffer may mend, so the second stage joins the first stage's leaf.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *u_first [$inst getName]]} continue
  set second [$block findInst [regsub {u_first$} [$inst getName] u_second]]
  if {$second eq "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  set clock_pin [$second findITerm CLK]
  if {[$clock_pin getNet] eq $leaf} continue
  set held [$second isDoNotTouch]
  $second setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $leaf
  $second setDoNotTouch $held
  incr moved
}
puts "cts_repair: $moved synchroniser second stages moved to their first stage's leaf"

# Synchroniser clocks
# A first stage's clock to output, and with it the 60 ps stage bound, grows
# with the slew of its clock. On trial-2's tree the cfg reset synchroniser's
# leaf gave 65 ps of slew and -0.8 ps against the bound, where pairs at 15 ps
# had +3.3 ps. Each pair outside the controllers therefore takes its clock
# from a buffer of its own beside it, driven from its leaf's input net.
set pair_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set pair_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_first $name] || [string match occ_* $name]} continue
  set second [$block findInst [regsub {u_first$} $name u_second]]
  if {$second eq "NULL"} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set label [string map {\\ "" [ _ ] _ . _} [regsub {\.u_first$} $name {}]]
  set buffer [odb::dbInst_create $block $pair_master ${label}_clock_buffer]
  set pair_net [odb::dbNet_create $block ${label}_clock]
  $pair_net setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $pair_net
  foreach stage [list $inst $second] {
    set held [$stage isDoNotTouch]
    $stage setDoNotTouch 0
    [$stage findITerm CLK] disconnect
    [$stage findITerm CLK] connect $pair_net
    $stage setDoNotTouch $held
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr pair_buffers
}
puts "cts_repair: $pair_buffers synchroniser pairs on a clock buffer of their own"

foreach name $::released_sinks {
  [$block findInst $name] setDoNotTouch 1
}

# Constraints again, now that port budgets can count from the tree
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow tree nets
# The builder can leave one leaf-level buffer driving two dozen leaf buffers
# spread over 40 um. On trial-3 such a net gave 106 ps of slew and 23 ps of
# wire delay at its farthest leaf, which held clk_core's latest register.
# Every tree buffer whose loads see more than 60 ps of slew at SS takes the
# trunk buffer instead.
set strong_buffer [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(CTS_LEAF_BUFFER)} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 60.0} {
    puts [format "cts_repair: %s, %.1f ps of slew at its loads, takes %s" [[$driver getInst] getName] $worst $::env(CTS_TRUNK_BUFFER)]
    [$driver getInst] swapMaster $strong_buffer
    incr upsized
  }
}
puts "cts_repair: $upsized tree buffers upsized"
estimate_parasitics -placement

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# The macro's own clock pin, behind its clock gate where it has one
proc macro_clock_pin {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return $iterm
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      return $load
    }
  }
  error "cts_repair: clock gate [$inst getName] drives no macro"
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Macro clock pins
# Each parked pin gets a strong buffer of its own beside the register tree's
# leaf buffer nearest to the pin, driven from that leaf's input net. A leaf's
# own net would not do, since a macro clock pin weighs as much as a few dozen
# flops.
set hung {}
foreach parked $::parked_clock_pins {
  lassign $parked inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm $pin_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![is_buffer $load]} {
          set driver [[$net getFirstOutput] getInst]
          if {[is_buffer $driver] && $driver ni $leaves} {
            lappend leaves $driver
          }
          continue
        }
        # Dummy loads that balance the tree drive nothing.
        set output [[$load getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  if {[llength $leaves] == 0} {
    error "cts_repair: no leaf buffer under $root_name for $inst_name/$pin_name"
  }

  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set held [$macro isDoNotTouch]
  $macro setDoNotTouch 0
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  $macro setDoNotTouch $held
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [list $pin $buffer $nearest]
}
global_connect
estimate_parasitics -placement

# A macro's pin sits at its far corner, and its clock gate adds a cell, so
# its clock can come late. Each hung buffer is tried on the leaf's input net
# and on the nets one and two levels higher, beside the buffer that drives
# each, and keeps the level whose arrival at the macro pin lies nearest the
# median arrival of its clock's registers. Arrivals are measured at each
# level rather than estimated, since the gate's delay and the wire to it
# change with the buffer's place (review case G1).
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set time [get_property $pin arrival_max_rise]
  if {$time in {INF -INF}} continue
  foreach clock [get_property $pin clocks] {
    dict lappend registers [get_name $clock] $time
  }
}

proc hang {buffer source} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  lassign [$source getLocation] x y
  $buffer setLocation $x $y
}

set levels {}
foreach entry $hung {
  lassign $entry pin buffer leaf
  set chain [list $leaf]
  while {[llength $chain] < 3} {
    set driver [[[[lindex $chain end] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    lappend chain [$driver getInst]
  }
  dict set levels $buffer $chain
}

set times {}
for {set level 0} {$level < 3} {incr level} {
  foreach entry $hung {
    lassign $entry pin buffer leaf
    set chain [dict get $levels $buffer]
    if {$level < [llength $chain]} {
      hang $buffer [lindex $chain $level]
    }
  }
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry pin buffer leaf
    if {$level < [llength [dict get $levels $buffer]]} {
      dict lappend times $buffer [arrival [macro_clock_pin $pin]]
    }
  }
}

set counts {0 0 0}
foreach entry $hung {
  lassign $entry pin buffer leaf
  set sink [macro_clock_pin $pin]
  set clock [get_name [lindex [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] clocks] 0]]
  set target [median [dict get $registers $clock]]
  set candidates [dict get $times $buffer]
  set best 0
  for {set level 1} {$level < [llength $candidates]} {incr level} {
    if {abs([lindex $candidates $level] - $target) < abs([lindex $candidates $best] - $target)} {
      set best $level
    }
  }
  hang $buffer [lindex [dict get $levels $buffer] $best]
  lset counts $best [expr {[lindex $counts $best] + 1}]
  puts [format "cts_repair: %s/%s hung %d levels up, %s ps at the levels, median %.1f ps" \
    [[$sink getInst] getName] [[$sink getMTerm] getName] $best \
    [join [lmap time $candidates {format %.1f $time}] /] $target]
}
puts "cts_repair: [llength $hung] macro clock pins hung on the register tree, [join $counts /] of them 0/1/2 levels higher"
detailed_placement
estimate_parasitics -placement

# Electrical repair after the tree
# The controllers moved with their logic to the middle of their registers
# (cts_trunks.tcl) after the repair at placement, so the nets into them, such
# as the test pins' nets into the mode synchronisers' own buffers
# (resize_pre.tcl), are now longer than that repair saw. signoff-6 found
# 338.6 ps of slew at SS against 320 ps on occ_fab's mode synchroniser. The
# test pins are freed meanwhile, as at placement, since repair_design leaves
# a net alone while case analysis holds it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement

# Timing repair
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67
# among them. Freed, they take a fakeram input's 50 ps of hold in about
# half as many cells as BUFx2.
#
# scan_en is freed meanwhile, so that the chains' Q to SI paths get their
# hold repaired too. Below the controllers the shift clock takes the same
# tree as clk_core, so the hold of a chain link at clk_core is its hold in
# shift. scan_en itself has no budget in the functional constraints, so its
# own paths stay untimed here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing_helper
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Figures for the run record
set report $::env(REPORTS_DIR)/4_cts_repaired.rpt
report_clock_skew -setup -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
