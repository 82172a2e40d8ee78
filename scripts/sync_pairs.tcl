# Worst synchroniser pairs at the 60 ps stage-to-stage bound, with stronger-cell and clock-slew what-ifs
#   ODB=... SPEF=... CORNER=SS [MODE=func] openroad -no_init -threads 4 -exit scripts/sync_pairs.tcl
# Nothing is written back. The what-if swaps keep the extracted parasitics
# of the routed database, so wires are not extracted again.

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set process $::env(CORNER)

# Libraries, database and constraints
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${process}_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc femtofarads {farads} {
  return [expr {$farads * 1e15}]
}

# Stage-to-stage delay and slack of one pair's worst path
proc pair_timing {first second} {
  set path_end [lindex [find_timing_paths -from [get_cells $first] -to [get_pins $second/D] -path_delay max] 0]
  if {$path_end eq ""} {
    return {}
  }
  set arrival [ps [$path_end data_arrival_time]]
  set setup [ps [$path_end margin]]
  set points [get_property $path_end points]
  set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
  return [dict create delay [expr {$arrival + $setup}] slack [get_property $path_end slack] \
    clock_to_q [expr {$arrival - $wire}] wire $wire setup $setup transition [$path_end end_transition]]
}

# Pairs by slack
set count 10
set pairs {}
foreach cell [get_cells {*u_first}] {
  set first [get_full_name $cell]
  set second [regsub {u_first$} $first u_second]
  if {[get_cells -quiet $second] eq ""} {
    puts "sync_pairs: $first has no u_second beside it"
    continue
  }
  set timing [pair_timing $first $second]
  if {$timing eq ""} {
    puts "sync_pairs: no timed path from $first to $second/D"
    continue
  }
  lappend pairs [list [dict get $timing slack] $first $second $timing]
}
set pairs [lrange [lsort -real -index 0 $pairs] 0 [expr {$count - 1}]]
puts "sync_pairs: [llength [get_cells {*u_first}]] first stages, [llength $pairs] worst reported, mode $mode, corner $process"

# Leaf-net clock slews
# Each leaf net counts once, at its worst register clock pin.
set leaf_slew [dict create]
foreach pin [all_registers -clock_pins] {
  set leaf [get_full_name [get_nets -of_objects $pin]]
  set slew [get_property $pin slew_max_rise]
  if {![dict exists $leaf_slew $leaf] || $slew > [dict get $leaf_slew $leaf]} {
    dict set leaf_slew $leaf $slew
  }
}
set slews [lsort -real [dict values $leaf_slew]]
set low_slew [lindex $slews [expr {int(0.2 * [llength $slews])}]]
set lowest_slew [lindex $slews 0]

# Pair details as built
set scene [sta::cmd_scene]
set details {}
foreach pair $pairs {
  lassign $pair slack first second timing
  set clock_pin [get_pins $first/CLK]
  set clock_net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $clock_net -filter "direction == output"]
  set output_net [get_nets -of_objects [get_pins $first/QN]]
  set first_box [[sta::sta_to_db_inst [get_cells $first]] getBBox]
  set second_box [[sta::sta_to_db_inst [get_cells $second]] getBBox]
  set distance [expr {abs([$first_box xMin] + [$first_box xMax] - [$second_box xMin] - [$second_box xMax]) / 2.0
    + abs([$first_box yMin] + [$first_box yMax] - [$second_box yMin] - [$second_box yMax]) / 2.0}]
  dict set timing master [get_property [get_cells $first] ref_name]
  dict set timing clock_slew [get_property $clock_pin slew_max_rise]
  dict set timing clock_net [get_full_name $clock_net]
  dict set timing fanout [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
  dict set timing driver_slew [get_property $driver slew_max_rise]
  dict set timing pin_load [femtofarads [$output_net pin_capacitance $scene max]]
  dict set timing wire_load [femtofarads [$output_net wire_capacitance $scene max]]
  dict set timing distance [ord::dbu_to_microns [expr {round($distance)}]]
  dict set details $first $timing
}

proc pair_name {first} {
  return [regsub {\.u_first$} $first {}]
}

puts ""
puts "As built, $mode at $process (stage to stage = data arrival + setup of u_second, bound 60 ps)"
puts [format "%-44s %7s %7s %7s %6s %6s %6s %6s %6s" pair slack "s2s" clk-Q wire setup "pin fF" "wire" "um"]
foreach pair $pairs {
  set first [lindex $pair 1]
  set row [dict get $details $first]
  puts [format "%-44s %7.3f %7.2f %7.2f %6.2f %6.2f %6.3f %6.3f %6.3f" [pair_name $first] \
    [dict get $row slack] [dict get $row delay] [dict get $row clock_to_q] [dict get $row wire] [dict get $row setup] \
    [dict get $row pin_load] [dict get $row wire_load] [dict get $row distance]]
}

puts ""
puts "Clock at the first stage (rising slews, ps)"
puts [format "%-44s %-22s %6s %-34s %6s %7s" pair master "CLK" "leaf net" fanout driver]
foreach pair $pairs {
  set first [lindex $pair 1]
  set row [dict get $details $first]
  puts [format "%-44s %-22s %6.2f %-34s %6d %7.2f" [pair_name $first] [dict get $row master] \
    [dict get $row clock_slew] [dict get $row clock_net] [dict get $row fanout] [dict get $row driver_slew]]
}
puts ""
puts [format "Leaf-net clock slew over %d leaf nets (worst pin of each): minimum %.2f, 20th percentile %.2f, median %.2f, maximum %.2f ps" \
  [llength $slews] $lowest_slew $low_slew [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]

# Footprints of the first-stage candidates
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set candidates {DFFHQNx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL}
set stronger {}
puts ""
puts "Footprints (pin centres in um from the cell origin)"
puts [format "%-22s %6s %14s %14s %14s" master sites CLK D QN]
foreach name $candidates {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    puts "$name: not in the libraries"
    continue
  }
  set centres {}
  foreach terminal {CLK D QN} {
    set box [[$master findMTerm $terminal] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend centres [format "%.3f,%.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts [format "%-22s %6d %14s %14s %14s" $name [expr {[$master getWidth] / $site_width}] {*}$centres]
  if {$name ne "DFFHQNx1_ASAP7_75t_SL"} {
    lappend stronger $name
  }
}

# What-if: stronger first stage
# Each first stage is swapped in place and timed, then put back. The cell is
# held as dont_touch, so the hold is lifted for the swap only.
set what_if [dict create]
foreach pair $pairs {
  lassign $pair slack first second
  set instance [sta::sta_to_db_inst [get_cells $first]]
  set held [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  foreach name $stronger {
    replace_cell [get_cells $first] $name
    dict set what_if $first $name [pair_timing $first $second]
  }
  replace_cell [get_cells $first] DFFHQNx1_ASAP7_75t_SL
  $instance setDoNotTouch $held
}

# What-if: both stages on a leaf of low slew
foreach pair $pairs {
  lassign $pair slack first second
  foreach option {low_slew lowest_slew} {
    set_assigned_transition [set $option] [get_pins [list $first/CLK $second/CLK]]
    dict set what_if $first $option [pair_timing $first $second]
    sta::remove_delay_slew_annotations
  }
}

puts ""
puts [format "What-if, stage to stage / slack in ps, extracted parasitics kept (clock slew at both CLK pins: low %.2f, lowest %.2f ps)" $low_slew $lowest_slew]
set header [format "%-44s %15s" pair "x1 as built"]
foreach name $stronger {
  append header [format " %15s" [regsub {DFFHQN(x[0-9])_ASAP7_75t_SL} $name {\1}]]
}
append header [format " %15s %15s" "x1 low slew" "x1 lowest slew"]
puts $header
foreach pair $pairs {
  set first [lindex $pair 1]
  set row [dict get $details $first]
  set line [format "%-44s %7.2f/%7.3f" [pair_name $first] [dict get $row delay] [dict get $row slack]]
  foreach option [concat $stronger low_slew lowest_slew] {
    set timing [dict get $what_if $first $option]
    append line [format " %7.2f/%7.3f" [dict get $timing delay] [dict get $timing slack]]
  }
  puts $line
}

# Clock-to-QN from the Liberty tables
# The SEQ SLVT file is read as text, since the tables are not reachable
# from the timing commands.
set sequential_library [lindex [glob $library_dir/asap7sc7p5t_SEQ_SLVT_${process}_nldm_*.lib*] 0]
set channel [open $sequential_library]
if {[string match *.gz $sequential_library]} {
  zlib push gunzip $channel
}
set liberty [read $channel]
close $channel

# Segment of an index axis around a value, extended past the ends
proc segment {axis value} {
  set last [expr {[llength $axis] - 2}]
  set i 0
  while {$i < $last && $value > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc clock_to_q {cell transition slew load} {
  global liberty
  set start [string first "cell ($cell)" $liberty]
  if {$start < 0} {
    error "sync_pairs: $cell not found in the SEQ library"
  }
  set pin [string first "pin (QN)" $liberty $start]
  set table [string first [expr {$transition eq "^" ? "cell_rise (" : "cell_fall ("}] $liberty $pin]
  regexp -start $table {index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)} $liberty -> slews loads values
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  set rows [lmap {whole row} [regexp -all -inline {"([^"]*)"} $values] {split [string map {" " ""} $row] ,}]
  lassign [segment $slews $slew] i x
  lassign [segment $loads $load] j y
  set value 0.0
  foreach di {0 1} wx [list [expr {1 - $x}] $x] {
    foreach dj {0 1} wy [list [expr {1 - $y}] $y] {
      set value [expr {$value + $wx * $wy * [lindex $rows [expr {$i + $di}] [expr {$j + $dj}]]}]
    }
  }
  return $value
}

puts ""
puts [format "Clock-to-QN from the Liberty tables at %s, ps, before the 1.05 late derate (load = pin + wire of QN)" $process]
set header [format "%-44s %3s %6s %6s" pair edge CLK load]
foreach name $candidates {
  append header [format " %6s" [regsub {DFFHQN(x[0-9])_ASAP7_75t_SL} $name {\1}]]
}
append header [format " |%6s" "CLK"]
foreach name $candidates {
  append header [format " %6s" [regsub {DFFHQN(x[0-9])_ASAP7_75t_SL} $name {\1}]]
}
puts $header
foreach pair $pairs {
  set first [lindex $pair 1]
  set row [dict get $details $first]
  set transition [dict get $row transition]
  set load [expr {[dict get $row pin_load] + [dict get $row wire_load]}]
  set line [format "%-44s %3s %6.2f %6.3f" [pair_name $first] $transition [dict get $row clock_slew] $load]
  foreach name $candidates {
    append line [format " %6.2f" [clock_to_q $name $transition [dict get $row clock_slew] $load]]
  }
  append line [format " |%6.2f" $low_slew]
  foreach name $candidates {
    append line [format " %6.2f" [clock_to_q $name $transition $low_slew $load]]
  }
  puts $line
}
