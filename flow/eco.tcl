# ECO on the routed database (POST_DENSITY_FILL hook of the final stage).
#
# After detailed routing, setup and hold are read again with parasitics
# extracted from the routed wires, each corner reading its own copy. The
# misses that the routed wires make (long M2/M3 detours in the aligner's
# CRC cone, hold at the SRAMs' inputs at the fast corner) are repaired by
# sizing and buffering, the new and changed cells are legalised, the wires of
# every net whose pins changed are destroyed, and only those nets are routed
# again, incrementally. The result replaces 6_1_fill.odb, which the final
# report and the GDS then read.
#
# ORFS sources this hook inside a procedure, so what the procedures share is
# global (::eco_*).
#
# flow/config.mk sources it only with ECO = 1 on make's command line
# (`make flow-clean_finish final ECO=1`). ECO_SKIP = 1 makes it do nothing.

if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
  puts "eco: skipped (ECO_SKIP = 1)"
  return
}

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::eco_results $::env(RESULTS_DIR)
set ::eco_reports $::env(REPORTS_DIR)
set ::eco_block [ord::get_db_block]

set_propagated_clock [all_clocks]

# Parasitics from the routed wires, read once for each corner
proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::eco_results/6_0_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {tag} {
  set report $::eco_reports/6_0_eco_$tag.rpt
  report_tns -digits 2 > $report
  report_wns -digits 2 >> $report
  report_worst_slack -max -digits 2 >> $report
  report_worst_slack -min -digits 2 >> $report
  foreach clock {clk_core clk_fab clk_cfg} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    foreach path $paths {
      puts "eco $tag: $clock setup [format %.2f [get_property $path slack]] ps"
    }
    set paths [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
    foreach path $paths {
      puts "eco $tag: $clock hold [format %.2f [get_property $path slack]] ps"
    }
  }
  report_checks -path_delay max -group_path_count 3 -digits 2 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 2 >> $report
  puts "eco $tag: worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

eco_extract before
eco_report before

# Each instance's master, place and orientation before the repair
set before [dict create]
foreach inst [$::eco_block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first, with the flow's margins, since routed wires
# on small drivers were what broke the slew limit in signoff-1 (slew-1)
repair_design -slew_margin [eco_env SLEW_MARGIN 20] -cap_margin [eco_env CAP_MARGIN 10] -verbose

# Setup, then hold with the same margin as the flow's other passes.
# Buffers are not removed, so that no net loses a driver it was routed to.
repair_timing -setup -setup_margin [eco_env SETUP_SLACK_MARGIN 0] \
  -skip_buffer_removal -skip_gate_cloning -repair_tns 100 -verbose
repair_timing -hold -hold_margin [eco_env HOLD_SLACK_MARGIN 10] \
  -skip_buffer_removal -verbose

detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires
set changed 0
set nets [dict create]
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed instances added or changed, wires of $destroyed of [dict size $nets] nets destroyed"

global_route -end_incremental

set route_args [list -output_drc $::eco_reports/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

eco_extract after
eco_report after

orfs_write_db $::eco_results/6_1_fill.odb
