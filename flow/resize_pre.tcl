# Input pins that the flow's own port buffering skipped, and scan_en freed for repair

source $::env(FLOW_DIR)/sync_buffers.tcl

# buffer_ports leaves an input unbuffered when one of its loads is dont_touch,
# as the reset pins' synchronisers and the controllers' scan_clk gates are.
# Each such pin gets one buffer here, with the held cells released meanwhile.
# A second buffer then takes every other load, so that repair_design, which
# cannot insert a buffer in front of a held pin, can rebuild that net freely.
proc held {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match DFF*_SL $cell] || [string match ICG* $cell]}]
}

set block [ord::get_db_block]
set functional_clocks {clk_core clk_fab clk_cfg}
set count 0
set held_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $functional_clocks} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  set kept [lmap iterm $loads {
    if {![[$iterm getInst] isDoNotTouch]} continue
    $iterm getInst
  }]

  # The pin's own buffer
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set inner [get_nets -of_objects [get_pins -of_objects [get_cells [$first getName]] -filter "direction == output"]]
  } elseif {[llength $kept] > 0} {
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name ${name}_input -net_name ${name}_buffered
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    set inner [get_nets -of_objects [get_pins -of_objects [get_cells ${name}_input*] -filter "direction == output"]]
    incr count
  } else {
    continue
  }

  # The rest of its loads behind a second buffer, apart from the held pins
  set held_pins 0
  set free {}
  foreach pin [get_pins -of_objects $inner -filter "direction == input"] {
    if {[held $pin]} {
      incr held_pins
    } else {
      lappend free $pin
    }
  }
  if {$held_pins > 0 && [llength $free] > 0} {
    set driver [get_pins -of_objects $inner -filter "direction == output"]
    set driver_inst [$block findInst [get_name [get_cells -of_objects $driver]]]
    set location [lmap value [$driver_inst getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -net $inner -load_pins $free -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name ${name}_fanout -net_name ${name}_fanout
  }

  # Each held D pin, a synchroniser's first stage, then takes its pin from a
  # buffer beside it, so that the pin's net keeps no held load and repair
  # can buffer its wire (signoff-6: 338.6 ps of slew at SS on the D pin of
  # occ_fab's mode synchroniser, over about 300 um of wire from scan_en's
  # buffer that nothing could repair). The buffer's only load lies in the
  # controller, so it moves with the controller (cts_trunks.tcl), and the net
  # into it is repaired after the tree (cts_repair.tcl).
  foreach pin [get_pins -of_objects $inner -filter "direction == input"] {
    if {![held $pin] || [get_property $pin lib_pin_name] ne "D"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    $inst setDoNotTouch 0
    insert_buffer -net $inner -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name ${name}_held -net_name ${name}_held
    $inst setDoNotTouch 1
    incr held_buffers
  }
}
puts "resize_pre: $held_buffers held synchroniser inputs buffered beside their first stage"
puts "resize_pre: $count input pins buffered"

# repair_design leaves a net alone while case analysis holds it, but OpenSTA
# still carries that net's slew into every gate it enters. scan_en reaches
# every scan flop and SRAM enable, so it is freed for repair_design alone and
# held again after it (resize_post.tcl).
unset_case_analysis [get_ports scan_en]
