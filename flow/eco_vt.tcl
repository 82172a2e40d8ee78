# ECO on the routed database by threshold-voltage swaps only
#
# The last misses of a routed run are few and small: in route-3, one
# scan_in pin 7.0 ps short of hold in shift mode, seven pins up to 15 ps over
# the 320 ps slew limit at SS, and one output 0.10 fF over its 23.04 fF limit
# at FF. An ECO that sizes or buffers needs an incremental detailed route,
# which here walks the whole die at the cost of a full detailed route. The
# ASAP7 cells of one function and drive have the same footprint and the same
# pin shapes in every flavor (R, L, SL), so swapping a cell's flavor keeps
# every wire, and only the netlist, the extraction's cell names and the GDS
# are written again.
#
# One OpenSTA session a mode and a corner (ECO_STEP = find), each reading the
# swaps of the sessions before it (ECO_SWAPS) and adding its own:
#   - slew over the limit: the net's driver goes to SL (more drive);
#   - capacitance over the limit: the loads go to R (less pin capacitance);
#   - hold short of ECO_HOLD_MARGIN: a cell of the path's data part goes to
#     R (more delay), the one that gains most;
#   - setup short of ECO_SETUP_MARGIN (1 ps by default, for the last drift): a
#     cell of the path's data part goes one flavor faster (R to L, L to SL),
#     the one that gains most.
# A slew, capacitance or hold swap is kept only if setup through the cell
# keeps ECO_SETUP_GUARD and hold through it keeps ECO_HOLD_MARGIN (or what it
# had, if less) in the session's mode and corner. A setup swap is kept only
# if setup through the cell and through each cell that drives it gets no
# worse than ECO_SETUP_MARGIN (or what it had, if less), and hold through
# them keeps ECO_HOLD_MARGIN (or what it had, if less): the faster flavor's
# larger input pins slow the drivers a little. Flops, clock gates,
# clock-tree cells, and cells that are dont_touch are never swapped. ECO_STEP = apply writes the
# database, its DEF, netlist and extraction; ECO_STEP = verify reports a mode
# and corner after the swaps and fails on any miss.
#
# OpenSTA's report_check_types -violators, and its violation counts, leave
# out a capacitance miss that the plain report shows (23.14 fF against
# 23.04 fF at FF on route-3), so the misses are read from the plain report of
# the worst ECO_CHECK_COUNT pins.

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step $::env(ECO_STEP)
set swaps_file $::env(ECO_SWAPS)
set hold_margin [eco_env ECO_HOLD_MARGIN 2.0]
set setup_guard [eco_env ECO_SETUP_GUARD 10.0]
set setup_margin [eco_env ECO_SETUP_MARGIN 1.0]
set check_count [eco_env ECO_CHECK_COUNT 1000]
set tag "eco"

set db [ord::get_db]

# Libraries of one corner, as signoff reads them (SS, TT or FF)
proc eco_read_libraries {process} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${process}_nldm_*.lib*]] {
    read_liberty $file
  }
  read_liberty $library_dir/fakeram_256x64.lib
  read_liberty $library_dir/fakeregfile_128x64.lib
}

# Swaps: one line each, "instance old_master new_master reason"
proc eco_read_swaps {file} {
  set swaps {}
  if {[file exists $file]} {
    set f [open $file]
    foreach line [split [read $f] \n] {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
      lappend swaps $line
    }
    close $f
  }
  return $swaps
}

proc eco_swap {inst_name master_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name not found"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: master $master_name not found"
  }
  $inst swapMaster $master
}

proc eco_apply_swaps {swaps} {
  foreach line $swaps {
    lassign $line inst_name old new
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: instance $inst_name of the swap list not found"
    }
    set now [[$inst getMaster] getName]
    if {$now eq $new} continue
    if {$now ne $old} {
      error "eco: $inst_name is $now, the swap list expects $old"
    }
    eco_swap $inst_name $new
  }
}

if {$step eq "apply"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_DB)
  set swaps [eco_read_swaps $swaps_file]
  eco_apply_swaps $swaps
  puts "eco: [llength $swaps] swaps applied"
  set results $::env(ECO_RESULTS)
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_final.spef
  foreach corner $::env(CORNERS) {
    file copy -force $results/6_final.spef $results/6_final_$corner.spef
  }
  exit
}

set mode $::env(ECO_MODE)
set process $::env(ECO_CORNER)
eco_read_libraries $process
read_db $::env(ECO_DB)
set swaps [eco_read_swaps $swaps_file]
eco_apply_swaps $swaps
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# Pins over their slew or capacitance limit, from the plain report
proc eco_misses {kind} {
  set text [sta::redirect_string_begin]
  report_check_types -$kind -max_count $::check_count
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      lappend misses [list $pin $limit $value $slack]
    }
  }
  return $misses
}

proc eco_flavor {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    return $flavor
  }
  return ""
}

proc eco_twin {master_name flavor} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_$flavor twin
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Combinational cells and buffers off the clock network, not dont_touch
proc eco_swappable {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|TAP|FILL|DECAP)} $name]} { return 0 }
  if {[eco_flavor $name] eq ""} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc eco_worst {paths} {
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

proc eco_worst_through {inst_name min_max} {
  set paths [find_timing_paths -through [get_cells $inst_name] -path_delay $min_max -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

set added {}

# Swap, keep if setup and hold through the cell stay as required
proc eco_try {inst_name new reason} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set old [[$inst getMaster] getName]
  set hold_before [eco_worst_through $inst_name min]
  eco_swap $inst_name $new
  set setup_after [eco_worst_through $inst_name max]
  set hold_after [eco_worst_through $inst_name min]
  set hold_floor [expr {min($::hold_margin, $hold_before)}]
  if {$setup_after < $::setup_guard || $hold_after < $hold_floor - 1e-6} {
    eco_swap $inst_name $old
    puts "eco: $::mode $::process $inst_name $old -> $new refused (setup [format %.2f $setup_after], hold [format %.2f $hold_after] ps)"
    return 0
  }
  lappend ::added [list $inst_name $old $new $reason]
  puts "eco: $::mode $::process $inst_name $old -> $new ($reason; setup [format %.2f $setup_after], hold [format %.2f $hold_after] ps)"
  return 1
}

# The flavor one step faster, or "" for SL
proc eco_faster {master_name} {
  switch -- [eco_flavor $master_name] {
    R { return [eco_twin $master_name L] }
    L { return [eco_twin $master_name SL] }
  }
  return ""
}

# The cell and the cells that drive its inputs
proc eco_neighbourhood {inst_name} {
  set names [list $inst_name]
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# A setup swap, kept if setup and hold through the cell and its drivers hold up
proc eco_try_setup {inst_name new reason} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set old [[$inst getMaster] getName]
  set names [eco_neighbourhood $inst_name]
  set before {}
  foreach name $names {
    lappend before [list [eco_worst_through $name max] [eco_worst_through $name min]]
  }
  eco_swap $inst_name $new
  set i 0
  foreach name $names {
    lassign [lindex $before $i] setup_before hold_before
    incr i
    set setup_after [eco_worst_through $name max]
    set hold_after [eco_worst_through $name min]
    if {$name eq $inst_name} {
      set gain [expr {$setup_after - $setup_before}]
    }
    set setup_floor [expr {min($::setup_margin, $setup_before)}]
    set hold_floor [expr {min($::hold_margin, $hold_before)}]
    if {$setup_after < $setup_floor - 1e-6 || $hold_after < $hold_floor - 1e-6} {
      eco_swap $inst_name $old
      puts "eco: $::mode $::process $inst_name $old -> $new refused at $name (setup [format %.2f $setup_after],\
            hold [format %.2f $hold_after] ps)"
      return 0
    }
  }
  lappend ::added [list $inst_name $old $new $reason]
  puts "eco: $::mode $::process $inst_name $old -> $new ($reason; setup through it gains [format %.2f $gain] ps)"
  return 1
}

if {$step eq "find"} {
  # Slew: the driver of the net, to SL
  set done {}
  foreach miss [eco_misses max_slew] {
    set pin [get_pins -quiet [lindex $miss 0]]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if {$inst_name in $done} continue
      lappend done $inst_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if {![eco_swappable $inst]} {
        puts "eco: $mode $process slew at [lindex $miss 0]: driver $inst_name cannot be swapped"
        continue
      }
      set master [[$inst getMaster] getName]
      set twin [eco_twin $master SL]
      if {$twin eq "" || $twin eq $master} {
        puts "eco: $mode $process slew at [lindex $miss 0]: driver $inst_name is $master already"
        continue
      }
      eco_try $inst_name $twin "slew [lindex $miss 2] ps at [lindex $miss 0]"
    }
  }

  # Capacitance: the loads to R, those with most setup slack first, until met
  foreach miss [eco_misses max_capacitance] {
    set pin [get_pins [lindex $miss 0]]
    set net [get_nets -of_objects $pin]
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst_name [get_full_name [get_cells -of_objects $load]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {![eco_swappable $inst]} continue
      set master [[$inst getMaster] getName]
      set twin [eco_twin $master R]
      if {$twin eq "" || $twin eq $master} continue
      lappend loads [list $inst_name $twin [eco_worst_through $inst_name max]]
    }
    foreach load [lsort -real -decreasing -index 2 $loads] {
      lassign $load inst_name twin
      eco_try $inst_name $twin "capacitance [lindex $miss 2] fF at [lindex $miss 0]"
      set still 0
      foreach other [eco_misses max_capacitance] {
        if {[lindex $other 0] eq [lindex $miss 0]} { set still 1 }
      }
      if {!$still} break
    }
  }

  # Hold: a data cell of the worst path to R, the best of them, until met
  # Endpoint names first: a swap invalidates the path ends that OpenSTA returned
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max [expr {$hold_margin - 1e-6}]] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  foreach endpoint $endpoints {
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} { set endpoint_pin [get_ports $endpoint] }
    for {set round 0} {$round < 8} {incr round} {
      set path [find_timing_paths -to $endpoint_pin -path_delay min -group_path_count 1]
      set slack [get_property $path slack]
      if {$slack >= $hold_margin} break
      set candidates {}
      set points [get_property $path points]
      foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {![eco_swappable $inst]} continue
        set master [[$inst getMaster] getName]
        set twin [eco_twin $master R]
        if {$twin eq "" || $twin eq $master} continue
        lappend candidates [list $inst_name $master $twin]
      }
      set best ""
      set best_slack $slack
      foreach candidate $candidates {
        lassign $candidate inst_name master twin
        eco_swap $inst_name $twin
        set trial [get_property [find_timing_paths -to $endpoint_pin -path_delay min -group_path_count 1] slack]
        eco_swap $inst_name $master
        if {$trial > $best_slack} {
          set best $candidate
          set best_slack $trial
        }
      }
      if {$best eq ""} {
        puts "eco: $mode $process hold [format %.2f $slack] ps at $endpoint: no cell left to swap"
        break
      }
      lassign $best inst_name master twin
      if {![eco_try $inst_name $twin "hold [format %.2f $slack] ps at $endpoint"]} break
    }
  }

  # Setup: a data cell of the worst path one flavor faster, the best of them, until met
  # Endpoint names first: a swap invalidates the path ends that OpenSTA returned
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max [expr {$setup_margin - 1e-6}]] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  foreach endpoint $endpoints {
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} { set endpoint_pin [get_ports $endpoint] }
    for {set round 0} {$round < 12} {incr round} {
      set path [find_timing_paths -to $endpoint_pin -path_delay max -group_path_count 1]
      set slack [get_property $path slack]
      if {$slack >= $setup_margin} break
      set candidates {}
      set points [get_property $path points]
      foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {![eco_swappable $inst]} continue
        set master [[$inst getMaster] getName]
        set twin [eco_faster $master]
        if {$twin eq ""} continue
        lappend candidates [list $inst_name $master $twin]
      }
      set best ""
      set best_slack $slack
      foreach candidate $candidates {
        lassign $candidate inst_name master twin
        eco_swap $inst_name $twin
        set trial [get_property [find_timing_paths -to $endpoint_pin -path_delay max -group_path_count 1] slack]
        eco_swap $inst_name $master
        if {$trial > $best_slack + 1e-3} {
          set best $candidate
          set best_slack $trial
        }
      }
      if {$best eq ""} {
        puts "eco: $mode $process setup [format %.2f $slack] ps at $endpoint: no cell left to swap"
        break
      }
      lassign $best inst_name master twin
      if {![eco_try_setup $inst_name $twin "setup [format %.2f $slack] ps at $endpoint"]} break
    }
  }

  set f [open $swaps_file a]
  foreach line $added {
    puts $f $line
  }
  close $f
  puts "eco: $mode $process: [llength $added] swaps added, [expr {[llength $swaps] + [llength $added]}] in all"
}

if {$step eq "verify"} {
  set failed 0
  set setup [eco_worst [find_timing_paths -path_delay max -group_path_count 1]]
  set hold [eco_worst [find_timing_paths -path_delay min -group_path_count 1]]
  set slews [eco_misses max_slew]
  set caps [eco_misses max_capacitance]
  puts "eco verify: $mode $process setup [format %.2f $setup] ps, hold [format %.2f $hold] ps,\
        [llength $slews] slew and [llength $caps] capacitance misses ([llength $swaps] swaps)"
  foreach miss [concat $slews $caps] {
    puts "eco verify: $mode $process miss $miss"
  }
  if {$setup < 0 || $hold < 0 || [llength $slews] || [llength $caps]} {
    puts "eco verify: FAIL $mode $process"
    exit 1
  }
  puts "eco verify: PASS $mode $process"
}
