# Scan shift: every chain on scan_clk, scan_en timed at each SE pin
set mode shift
source constraints/clocks.tcl

# Test mode, with scan_en left free so that its paths to the SE pins are timed
set_case_analysis 1 [get_ports scan_mode]

# Both clock controllers on the shift side: the PLL leg held closed. scan_en
# reaches the controllers only through their synchronisers, so the port alone
# cannot set them. The scan_clk leg and the pulse gate are left to their
# enables rather than held open, because OpenSTA passes no clock through a
# clock gate whose enable is held at 1, and the trees behind them would go
# untimed.
set_case_analysis 0 [get_pins {*u_pll_gate*u_icg/ENA}]

# scan_en is high at each controller's synchroniser throughout shift. Its
# transitions are timed at the SE pins, while the controller's answer to them
# is the mode change that the controllers' netlist simulation covers.
set_case_analysis 1 [get_pins {*u_mode_sync*g_bit[0]*u_first/D}]

source constraints/ports.tcl
source constraints/crossings.tcl
