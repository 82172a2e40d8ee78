# Port budgets, by interface

# Drivers and loads. While shifting the tester loads every pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
if {$mode eq "shift"} {
  set_load 10 [get_ports {in_tready ddp_*} -filter "direction == output"]
} else {
  set_load 4 [get_ports {in_tready ddp_*} -filter "direction == output"]
}
set_load 10 [get_ports {cfg_* scan_*} -filter "direction == output"]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Every interface runs on scan_clk while shifting, at the tester's budget.
if {$mode eq "shift"} {
  set ingress_clock scan_clk
  set ingress_budget 5000
  set ddp_clock scan_clk
  set ddp_budget 5000
} else {
  set ingress_clock clk_core
  set ingress_budget 400
  set ddp_clock clk_fab
  set ddp_budget 410
}
if {$mode eq "func"} {
  set cfg_clock clk_cfg
} else {
  set cfg_clock scan_clk
}

# Ingress, west: the TCP engine abuts and balances its clock to ours
set outside [at_mean_arrival $ingress_clock]
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tlast in_conn[*] in_seq[*] in_count[*]}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# DDP port, east: the DDP layer abuts on the fabric clock
set outside [at_mean_arrival $ddp_clock]
set ddp_outputs [get_ports {ddp_tvalid ddp_tdata[*] ddp_tkeep[*] ddp_tdesc[*] ddp_tlast[*]}]
set_input_delay {*}$outside -max $ddp_budget [get_ports ddp_tready]
set_input_delay {*}$outside -min 0 [get_ports ddp_tready]
set_output_delay {*}$outside -max $ddp_budget $ddp_outputs
set_output_delay {*}$outside -min 0 $ddp_outputs

# Register port, south
set outside [at_mean_arrival $cfg_clock]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 5000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 5000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan chains, south. In functional and capture mode scan_en is low, so the
# SI pins that scan_in reaches ignore it and nothing samples the chain ends on
# scan_out. There the pins are bounded with the crossings, like asynchronous
# pins, rather than timed against the clock of whichever domain a chain runs
# in.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
  set_input_delay {*}$outside -max 5000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Reset pins, driven by the tester while shifting
if {$mode eq "shift"} {
  set reset_pins [get_ports {rst_core_n rst_fab_n rst_cfg_n}]
  set_input_delay {*}$outside -max 5000 $reset_pins
  set_input_delay {*}$outside -min 0 $reset_pins
}
