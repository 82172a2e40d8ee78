# Crossings, bounded on the data path alone as the reference document on
# set_max_delay and false paths recommends: set_max_delay -ignore_clock_latency
# for setup and set_false_path -hold, never clock groups. Each bound is the
# lower of the two periods unless a tighter one is named. While shifting, both
# ends of a synchroniser run on scan_clk, so hold stays checked there.

# Gray row pointers between clk_core and clk_fab
# Each bit is bounded at 0.7 ns of data path so that the bits of one pointer
# value reach their synchronisers well inside one period of either clock.
set gray_first [get_pins {*pointer_sync*u_first/D}]
set_max_delay 700 -ignore_clock_latency -to $gray_first
if {$mode ne "shift"} {
  set_false_path -hold -to $gray_first
}

# Reset notices between the FIFO's write and read sides
set notice_first [get_pins {*notice_sync_cells*u_first/D}]
set_max_delay 909 -ignore_clock_latency -to $notice_first
if {$mode ne "shift"} {
  set_false_path -hold -to $notice_first
}

# Register handshake levels between the register port and the core
set handshake_first [get_pins {*request_sync*u_first/D *ack_sync*u_first/D}]
set_max_delay 1000 -ignore_clock_latency -to $handshake_first
if {$mode ne "shift"} {
  set_false_path -hold -to $handshake_first
}

# Register handshake data: address, data and read data are held stable while
# the synchronised level that qualifies them is high, so these paths only need
# to settle within one core period.
if {$mode ne "shift"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks $cfg_clock] -to [get_clocks clk_core]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $cfg_clock]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $cfg_clock]
}

# Synchroniser stages
# Stage to stage is held to 60 ps so that the first stage keeps nearly a whole
# period to resolve. Hold stays checked, since both stages share a clock.
set_max_delay 60 -ignore_clock_latency -from [get_cells {*u_first}] -to [get_pins {*u_second/D}]

# Reset pins
# In functional mode each reset pin only reaches its domain's synchroniser.
# In the test modes scan_mode bypasses the synchronisers and the tester drives
# the pins, which shift times against scan_clk like any other input. In
# capture the pins reach the PLL domains too, so there every path from them is
# bounded as a crossing.
set reset_pins [get_ports {rst_core_n rst_fab_n rst_cfg_n}]
if {$mode ne "shift"} {
  set_max_delay 1000 -ignore_clock_latency -from $reset_pins
  set_false_path -hold -from $reset_pins
}

# Capture domain select
# scan_occ_sel is static through a test. It reaches each controller's gate
# enable without a synchroniser, so its paths are bounded like a crossing.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_occ_sel]
set_false_path -hold -from [get_ports scan_occ_sel]

# Clock controllers' enables into their scan_clk gates, while shifting
# In shift mode each controller's scan leg gate (u_scan_gate) and pulse gate
# (u_pulse_gate) run on scan_clk, while their enables (scan_enable,
# gate_enable) are registers on the controller's PLL clock. The enables move
# only in the ten PLL cycles after a scan_en edge, and the tester holds
# scan_clk low from 20 ns before to 20 ns after every scan_en edge (the
# integration notes' tester protocol), so the gates' latches are transparent
# while the enables move. The controllers' netlist simulation asserts that
# neither enable moves while scan_clk is high. The paths are therefore bounded
# as a crossing: settled within one period of the controller's PLL clock, with
# no hold check against scan_clk.
if {$mode eq "shift"} {
  foreach {controller period} {occ_core 1000 occ_fab 909} {
    set enables [get_cells "$controller.scan_enable* $controller.gate_enable*"]
    set gates [get_pins "$controller.u_scan_gate*u_icg/ENA $controller.u_pulse_gate*u_icg/ENA"]
    # Enables settle within one PLL period while scan_clk is held low
    set_max_delay $period -ignore_clock_latency -from $enables -to $gates
    # No hold check against scan_clk, which is low while they move
    set_false_path -hold -from $enables -to $gates
  }
}

# Scan pins in functional and capture mode
# scan_en is low, so these carry no data, and each path is only held to the
# bound that an asynchronous pin into the fastest domain gets. In capture the
# tester strobes scan_out only while shifting, so the value that a capture
# pulse leaves in a chain's last flop is first read a scan_clk period later.
if {$mode ne "shift"} {
  set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
