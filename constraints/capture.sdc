# At-speed capture: each controller passes two PLL pulses, one domain per pattern
set mode capture
source constraints/clocks.tcl

# Test mode, scan enable low
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Both clock controllers on the PLL side: the scan_clk leg held closed. The
# PLL leg and the pulse gate are left to their enables rather than held open,
# because OpenSTA passes no clock through a clock gate whose enable is held at
# 1. The pulse count itself is checked in the controllers' netlist
# simulation, not by timing.
set_case_analysis 0 [get_pins {*u_scan_gate*u_icg/ENA}]

source constraints/ports.tcl
source constraints/crossings.tcl

# Only one domain is pulsed in a pattern, so core-to-fabric paths are never
# launched and captured together here. The only such paths are the FIFO's
# crossings above, whose bounds already carry no setup or hold check between
# the two clocks, so nothing more is removed in this mode.
