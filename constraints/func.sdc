# Functional mode: both fast domains on their PLL clocks, test logic off
set mode func
source constraints/clocks.tcl

# Test logic held off, and the tester clock idle
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# With scan_mode low both clock controllers keep their scan_clk leg closed,
# which holds the tester clock out of the core and fabric trees. The PLL leg
# and the pulse gate stay free: OpenSTA passes no rising edge through a clock
# gate whose enable is held at 1.
set_case_analysis 0 [get_pins {*u_scan_gate*u_icg/ENA}]

source constraints/ports.tcl
source constraints/crossings.tcl
