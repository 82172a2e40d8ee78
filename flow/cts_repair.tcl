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

foreach name $::released_sinks {
  [$block findInst $name] setDoNotTouch 1
}

# Constraints again, now that port budgets can count from the tree
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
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

  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [list $pin $buffer $nearest]
}
global_connect
estimate_parasitics -placement

# A macro's pin sits at its far corner, so its clock can come late. Where
# taking the clock one level higher, from the net that drives the leaf's
# driver, brings the macro nearer the median arrival of its clock's
# registers, the buffer moves there.
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set time [get_property $pin arrival_max_rise]
  if {$time in {INF -INF}} continue
  foreach clock [get_property $pin clocks] {
    dict lappend registers [get_name $clock] $time
  }
}
set raised 0
foreach entry $hung {
  lassign $entry pin buffer leaf
  set clock [get_name [lindex [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] clocks] 0]]
  set target [median [dict get $registers $clock]]
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} continue
  set parent [$parent getInst]
  set macro_time [arrival $pin]
  set through [expr {$macro_time - [arrival [$buffer findITerm A]]}]
  set raised_time [expr {[arrival [$parent findITerm A]] + $through}]
  if {abs($raised_time - $target) < abs($macro_time - $target)} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    lassign [$parent getLocation] x y
    $buffer setLocation $x $y
    incr raised
  }
}
puts "cts_repair: [llength $hung] macro clock pins hung on the register tree, $raised of them one level higher"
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
