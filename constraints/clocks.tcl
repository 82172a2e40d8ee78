# Clocks, in ps as the ASAP7 libraries count

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fab -period 909 [get_ports clk_fab]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# The tester clock only exists in the test modes.
if {$mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# Uncertainty: 3% of the period for setup, 10 ps for hold
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [all_clocks]
if {$mode ne "func"} {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
