# A clock tree that breaks its targets: one register of the core tree is clocked through eight delay cells

set flop [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]
set clock_pin [get_pins [get_full_name $flop]/CLK]
set location [lmap value [[sta::sta_to_db_inst $flop] getLocation] {ord::dbu_to_microns $value}]
for {set index 0} {$index < 8} {incr index} {
  insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell HB4xp67_ASAP7_75t_L \
    -location $location -buffer_name late_clock_$index -net_name late_clock_$index
}
