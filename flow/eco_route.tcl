# ECO for capacitance misses that no flavor swap mends: split the net;
# registers on a clock tree's branch net: move them to a leaf; and hold
# misses at FF that no swap mends: a buffer ahead of the pin
#
# A buffer of ECO_BUFFER takes the loads farther from the driver than the
# median, placed at their centre. Only the buffer is legalised (every other
# cell is locked meanwhile), the incremental global router routes the two
# nets again and destroys their old wires (wires-1), and detailed routing
# then routes them. Its first pass still walks the whole die.

source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(ECO_RESULTS)
set process [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "FF"}]
set buffer_cell [expr {[info exists ::env(ECO_BUFFER)] ? $::env(ECO_BUFFER) : "BUFx2_ASAP7_75t_R"}]
# Round 1 names its cells as before; a later round tags them with its number
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "" : "r${round}_"}]
puts "eco route: round $round"

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $file
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

read_db $results/6_final.odb
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Misses from the plain report (the -violators form leaves some out)
set text [sta::redirect_string_begin]
report_check_types -max_capacitance -max_count 1000
set text [sta::redirect_string_end]
set misses {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
    lappend misses $pin
    puts "eco route: $pin $value fF over $limit fF at $process"
  }
}

# Registers on a branch net
# The tree builder can leave a register on a net of the tree's upper levels,
# whose other loads are leaf buffers, and its clock pin then sees that net's
# slow edge: on release-3, fifo_write.g_queue[0].written[2] on clknet_5_29_0,
# 42 um from the branch buffer, at 93.7 ps of clock slew at TT against 60 ps
# (signoff-7). Each such register moves to the nearest leaf that its branch
# drives, and both nets are routed again.
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
set rehang {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[is_clock_buffer $load]} {
      set output [[$load getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      set leaf 1
      foreach sink [$output getITerms] {
        set sink_master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ([is_clock_buffer [$sink getInst]] || [$sink_master isBlock] || [string match ICG* [$sink_master getName]])} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $load
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] < 2 || [llength $registers] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    lappend rehang [list $iterm $net $nearest $nearest_distance]
  }
}

# Hold short of the margin at FF
# An SRAM's data pins all lie on its west edge, and detailed routing can take
# back the hold margin that repair left there while every cell on the path is
# already of the slowest flavor: on release-4, g_fifo[1].sram.macro/wdata_in[19]
# kept -0.35 ps after the swaps. Each such macro pin gets a buffer of its own
# beside it. Registers are left out: the synchronisers' second stages hold
# less than the margin by design and take no cell between the stages. The
# modes share these paths, so the functional constraints serve.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
set hold_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
               -slack_max [expr {$hold_margin - 1e-6}]] {
  set endpoint [get_property $end endpoint]
  if {[get_pins -quiet [get_full_name $endpoint]] eq ""} continue
  if {![[[[sta::sta_to_db_pin $endpoint] getInst] getMaster] isBlock]} continue
  lappend hold_pins [get_full_name $endpoint]
  puts [format "eco route: hold %.2f ps at %s at %s" [get_property $end slack] [get_full_name $endpoint] $process]
}

if {[llength $misses] == 0 && [llength $rehang] == 0 && [llength $hold_pins] == 0} {
  puts "eco route: no capacitance miss at $process, no register on a branch net and no hold miss, nothing to do"
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

foreach entry $rehang {
  lassign $entry iterm net leaf distance
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [[$leaf getFirstOutput] getNet]
  $inst setDoNotTouch $held
  puts [format "eco route: %s from branch %s to leaf %s, %.1f um away" [$inst getName] [$net getName] \
    [$leaf getName] [ord::dbu_to_microns $distance]]
}

# Split each net at the median distance from its driver
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set index 0
foreach driver_name $misses {
  set driver [get_pins $driver_name]
  set net [get_nets -of_objects $driver]
  set driver_box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [get_full_name $load] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set loads [lsort -integer -index 3 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $far {
    lappend pins [lindex $load 0]
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x [expr {$sum_x / [llength $far] / double([$block getDbUnitsPerMicron])}]
  set y [expr {$sum_y / [llength $far] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_${tag}cap_buffer_$index -net_name eco_${tag}cap_net_$index
  puts "eco route: $driver_name split, [llength $pins] of [llength $loads] loads behind a $buffer_cell at ($x, $y) um"
  incr index
}

# A buffer beside each pin short of hold
set index 0
foreach pin_name $hold_pins {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set x [expr {$x / double([$block getDbUnitsPerMicron])}]
  set y [expr {$y / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $pin_name] \
    -location [list $x $y] -buffer_name eco_${tag}hold_buffer_$index -net_name eco_${tag}hold_net_$index
  puts "eco route: $pin_name behind a $buffer_cell of its own at ($x, $y) um"
  incr index
}

# Legalise the buffers alone (insert_buffer appends a number to their names)
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_4_eco_route_${round}_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Database, DEF, netlist and extraction, as the swap step writes them
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  file copy -force $results/6_final.spef $results/6_final_$corner.spef
}
