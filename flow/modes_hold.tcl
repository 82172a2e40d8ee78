# Hold repair in one test mode after the tree (make cts), in a session of its own
#
# The flow reads the functional constraints only, so hold in shift and
# capture was never repaired (signoff-1: -58 to -64 ps from the cfg tree into
# the core's synchronisers in shift, -8 ps of output hold on cfg_rdata in
# shift, -24 ps from scan_in[2] into an SI pin in capture). Each test mode
# gets a session of its own because OpenSTA cannot drop an input delay with a
# reference pin, which the port budgets use, so a second mode's constraints
# cannot replace the first's in one session.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(HOLD_MODE)
set results $::env(RESULTS_DIR)
read_db $::env(HOLD_INPUT)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_CONSTRAINTS)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Held cells released meanwhile
# The synchronisers and the controllers' cells are dont_touch, and the
# resizer buffers no net with a dont_touch load, which left the cfg-to-core
# synchronisers' first stages unrepaired. They are released for the repair
# and held again after it, and none may change its master. The nets between
# synchroniser stages stay dont_touch, so that no buffer enters there.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
  if {[string match *u_first [$inst getName]]} {
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/QN]]
  }
}

# The HB delay cells take a hold miss in fewer cells than buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set margin $::env(TEST_HOLD_MARGIN)
# Stage-to-stage hold of the synchronisers is left out of this session's
# repair, since no buffer may enter there. Sign-off still times it.
set_false_path -hold -to [get_pins *u_second/D]

set before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Delay cells right at a pin
# On route-2's tree the resizer worked through 1,456 of the 1,457 endpoints
# in shift but left the cfg-to-core synchroniser's first stage at -20.9 ps,
# however many iterations it ran. The synchronisers' first stages therefore
# get delay cells at their D pins before the resizer runs, and so does
# whatever it leaves.
set delay_cell [lindex [get_lib_cells HB4xp67_ASAP7_75t_R] 0]
set added 0
proc delay_at_pins {pattern margin} {
  global block delay_cell added
  # Endpoints first, since the paths go stale once the netlist changes
  set pins [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
    get_property $path endpoint
  }]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {![string match $pattern $name]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # Cells and nets numbered apart, since a net named like an instance
    # breaks the SPEF (route-3: nine hold_delay nets read as pins)
    for {set count 0} {$count < 8 && [get_property $pin slack_min] < $margin} {incr count} {
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $delay_cell \
        -location $location -buffer_name hold_delay -net_name hold_delay_net
      incr added
    }
    puts "modes_hold: $name [format %.2f [get_property $pin slack_min]] ps after $count delay cells"
  }
  estimate_parasitics -placement
}

delay_at_pins *u_first/D $margin
repair_timing -hold -hold_margin $margin -skip_buffer_removal -max_buffer_percent 3 -verbose
delay_at_pins * $margin

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach {inst master} $held {
  if {[[$inst getMaster] getName] ne $master} {
    error "modes_hold: [$inst getName] changed from $master to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]

set report $::env(REPORTS_DIR)/4_2_hold_$mode.rpt
puts "modes_hold: $mode worst hold [format %.2f $before] -> [format %.2f $after] ps, $added delay cells at pins"
report_worst_slack -min -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
write_db $::env(HOLD_OUTPUT)
