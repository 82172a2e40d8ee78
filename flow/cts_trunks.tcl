# Clock structure ahead of the tree builder: controllers, trunks and parked macro clock pins

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc location_of {pin} {
  return [center_of [db_inst $pin]]
}

proc pin_location {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The middle of the box around a set of pins, which is where the tree
# builder puts the root of its tree
proc middle_of {pins} {
  set x0 [expr {2 ** 31}]
  set y0 [expr {2 ** 31}]
  set x1 0
  set y1 0
  foreach pin $pins {
    lassign [location_of $pin] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Controllers
# Each controller moves as one group to the middle of the registers that its
# pulse gate clocks, so that the gate drives the root of the tree and the
# clock pins reach it through trunks. Its synchroniser pairs are fixed and
# abutted, so the group moves by whole sites and whole row pairs, to the
# nearest place where every member lies on a row and no fixed member meets
# another fixed cell.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fits {members dx dy fixed_boxes row_spans} {
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    set x1 [expr {[$box xMax] + $dx}]
    set y1 [expr {[$box yMax] + $dy}]
    if {![dict exists $row_spans $y0]} {
      return 0
    }
    set on_row 0
    foreach span [dict get $row_spans $y0] {
      lassign $span left right
      if {$left <= $x0 && $x1 <= $right} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      return 0
    }
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    foreach fixed $fixed_boxes {
      lassign $fixed other fx0 fy0 fx1 fy1
      if {$other in $members} continue
      if {$x0 < $fx1 && $fx0 < $x1 && $y0 < $fy1 && $fy0 < $y1} {
        return 0
      }
    }
  }
  return 1
}

set pair_height [expr {2 * $::row_height}]
set window [ord::microns_to_dbu 30]
set controllers {}
foreach port {clk_core clk_fab} {
  set port_net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set gates [get_cells -quiet -of_objects [get_pins -of_objects $port_net] -filter "ref_name =~ ICG*"]
  if {[llength $gates] != 1} {
    error "cts_trunks: expected one clock gate on $port, found [llength $gates]"
  }
  set prefix [lindex [split [get_full_name $gates] .] 0]
  set members [lmap cell [get_cells $prefix.*] {sta::sta_to_db_inst $cell}]
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $prefix.u_pulse_gate.u_icg/GCLK]] -filter "direction == input"]
  lassign [middle_of $sinks] target_x target_y

  set x0 [expr {2 ** 31}]
  set y0 [expr {2 ** 31}]
  set x1 0
  set y1 0
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set base_dx [expr {(($target_x - ($x0 + $x1) / 2) / $::site_width) * $::site_width}]
  set base_dy [expr {(($target_y - ($y0 + $y1) / 2) / $pair_height) * $pair_height}]

  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {abs([$box xMin] - $target_x) < $window && abs([$box yMin] - $target_y) < $window} {
        lappend fixed_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Candidates within the window, nearest first
  set candidates {}
  set steps_x [expr {$window / $::site_width}]
  set steps_y [expr {$window / $pair_height}]
  for {set i [expr {-$steps_x}]} {$i <= $steps_x} {incr i} {
    for {set j [expr {-$steps_y}]} {$j <= $steps_y} {incr j} {
      lappend candidates [list [expr {abs($i * $::site_width) + abs($j * $pair_height)}] $i $j]
    }
  }
  set found 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance i j
    set dx [expr {$base_dx + $i * $::site_width}]
    set dy [expr {$base_dy + $j * $pair_height}]
    if {[fits $members $dx $dy $fixed_boxes $row_spans]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "cts_trunks: no room for $prefix near the middle of its registers"
  }
  foreach inst $members {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
  }

  # The controller's own logic was synthesised flat, so its gates carry no
  # name of the controller. Every cell whose loads all lie in the controller
  # moves with it, or the enables would cross the die.
  set logic {}
  set grown 1
  set group $members
  while {$grown} {
    set grown 0
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {$cell in $group || [$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] isSequential]} continue
        set inside 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $group} {
              set inside 0
            }
          }
        }
        if {$inside} {
          lappend group $cell
          lappend logic $cell
          set grown 1
        }
      }
    }
  }
  foreach inst $logic {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }

  lappend controllers $prefix $port
  puts [format "cts_trunks: %s and %d gates of its logic moved by %.1f %.1f um to the middle of its registers at %.1f %.1f" \
    $prefix [llength $logic] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] \
    [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
}

# Macro clock pins
# The tree builder gives macros a tree of their own, clocked apart from the
# registers. Their clock pins are taken off here and hung on the register
# tree once it is built (cts_repair.tcl). Where a clock gate drives the pin,
# the gate's clock input is parked in its place, and its output net gets the
# clock wire RC.
set ::parked_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      [$iterm getNet] setSigType CLOCK
      set iterm [[$driver getInst] findITerm CLK]
    }
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    lappend ::parked_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
    [$iterm getInst] setDoNotTouch $held
  }
}
puts "cts_trunks: [llength $::parked_clock_pins] macro clock pins parked"

# Trunks
# A chain of strong buffers carries a clock from a start point towards a
# target, north or south first and then east or west. Every load moves behind
# the chain, and the net of its last buffer, which reaches the target, is
# returned. The first buffer sits at the start, so that a weak driver or a
# port sees one short net. None sits at the target, where the loads are or
# the tree builder puts its root buffer.
proc trunk {net loads start target name} {
  set spacing [ord::microns_to_dbu $::env(CTS_TRUNK_SPACING)]
  lassign $start x y
  lassign $target tx ty
  set y [expr {max($y, [[[ord::get_db_block] getCoreArea] yMin] + $::row_height)}]
  set rise [expr {abs($ty - $y)}]
  set length [expr {$rise + abs($tx - $x)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]

  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $rise} {
      lappend points [list $x [expr {$y + ($ty > $y ? $along : -$along)}]]
    } else {
      set run [expr {$along - $rise}]
      lappend points [list [expr {$x + ($tx > $x ? $run : -$run)}] $ty]
    }
  }

  # insert_buffer leaves dont_touch loads alone, and the synchronisers and
  # the controllers' cells are dont_touch, so they are released meanwhile.
  set held {}
  foreach inst [lmap pin $loads {db_inst $pin}] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }

  # Every net of the chain is marked as a clock net, which the parasitic
  # estimate needs to give it the clock wire RC.
  [sta::sta_to_db_net $net] setSigType CLOCK
  set index 0
  foreach point $points {
    insert_buffer -net $net -load_pins $loads -buffer_cell $::env(CTS_TRUNK_BUFFER) \
      -location [lmap value $point {ord::dbu_to_microns $value}] \
      -buffer_name ${name}_$index -net_name ${name}_$index
    set net [get_nets -of_objects [lindex $loads 0]]
    [sta::sta_to_db_net $net] setSigType CLOCK
    incr index
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts [format "cts_trunks: %s, %d buffers over %.1f um to %.1f %.1f" $name [llength $points] \
    [ord::dbu_to_microns $length] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
  return [get_full_name $net]
}

# Clock pins to the controllers: a trunk from each PLL pin, and one from the
# scan_clk pin to each controller's scan leg. A scan leg starts at the pin
# itself rather than behind the pin's input buffer, which would add a weak
# stage. The functional constraints hold scan_clk at 0, so neither the tree
# builder nor repair_design would buffer the scan legs.
set tree_nets {}
foreach {prefix port} $controllers {
  set gate [get_pins $prefix.u_pll_gate.u_icg/CLK]
  set port_net [get_nets -of_objects $gate]
  set loads [get_pins -of_objects $port_net -filter "direction == input"]
  trunk $port_net $loads [pin_location $port] [location_of $gate] ${prefix}_pll_trunk

  # The controller's flops take the clock from a buffer of their own at the
  # end of that trunk. The gate's net stays light, and the synchronisers get
  # the sharp edge that the 60 ps bound between their stages needs.
  set flops [get_pins -of_objects [get_nets -of_objects $gate] -filter "direction == input"]
  set flops [lsearch -all -inline -not -exact $flops $gate]
  set middle [middle_of $flops]
  trunk [get_nets -of_objects $gate] $flops $middle $middle ${prefix}_flop_clock

  set gate [get_pins $prefix.u_scan_gate.u_icg/CLK]
  set gate_term [sta::sta_to_db_pin $gate]
  set scan_net [[$block findBTerm scan_clk] getNet]
  [$gate_term getInst] setDoNotTouch 0
  $gate_term disconnect
  $gate_term connect $scan_net
  [$gate_term getInst] setDoNotTouch 1
  trunk [get_nets [$scan_net getName]] [list $gate] [pin_location scan_clk] [location_of $gate] ${prefix}_scan_trunk

  set root [get_nets -of_objects [get_pins $prefix.u_pulse_gate.u_icg/GCLK]]
  [sta::sta_to_db_net $root] setSigType CLOCK
  lappend tree_nets [get_full_name $root]
}

# The register port's clock select drives a trunk to the middle of its registers.
# Synthesis maps the select to a weak RVT cell, which gave 227 ps of slew into
# the trunk on trial-2, so it takes the SLVT x2 cell of the same function.
set cfg_net [get_nets [[[$block findBTerm clk_cfg] getNet] getName]]
set select [get_cells -of_objects [get_pins -of_objects $cfg_net -filter "direction == input"]]
set select_inst [sta::sta_to_db_inst $select]
set strong_select [[ord::get_db] findMaster [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$select_inst getMaster] getName] x2_ASAP7_75t_SL]]
if {$strong_select ne "NULL"} {
  puts "cts_trunks: cfg clock select [[$select_inst getMaster] getName] -> [$strong_select getName]"
  $select_inst swapMaster $strong_select
}
set root [get_pins -of_objects $select -filter "direction == output"]
set sinks [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
lappend tree_nets [trunk [get_nets -of_objects $root] $sinks [location_of $root] [middle_of $sinks] cfg_trunk]

# Tree builder
# The builder rewires every sink and stops at a dont_touch one, so the
# synchronisers on the trees are released until cts_repair.tcl holds them again.
set ::released_sinks {}
foreach net $tree_nets {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set inst [db_inst $pin]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::released_sinks [$inst getName]
    }
  }
}

# The stage's own report comes before cts_repair.tcl and would show the
# slack of the tree before repair, so it is left out.
set ::env(SKIP_REPORT_METRICS) 1

# Clock wires are estimated on M5 rather than at the platform's average,
# which is nearly three times as resistive. The trunk buffer stays out of
# the builder's list, or the builder takes a trunk for a finished tree and
# skips it (CTS-0105).
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tree_nets]]
puts "cts_trunks: trees on $tree_nets"
