# Pins by side: ingress west, DDP port east, register port, test pins, clocks and resets south

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

set_io_pin_constraint -pin_names [get_ports in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports ddp_*] -region right:*

# Register and test pins near the middle of the south edge
set middle [expr {$width / 2}]
set south_pins [get_ports {cfg_* scan_mode scan_en scan_occ_sel scan_in* scan_out* clk_cfg rst_cfg_n}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 35}]-[expr {$middle + 35}]

# Each fast clock enters below its own domain: the core's spans the die, the
# fabric's lies between the crossing FIFO and the east edge. The core clock
# and scan_clk enter right below the core's clock controller, which sits at
# the middle of its registers (about 10 um west of the die's middle), so
# that each reaches it through a single trunk buffer. With two buffers over
# 115 um, the shift tree's insertion was 6 ps over its bound (cts-2).
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] -region bottom:[expr {$middle - 16}]-[expr {$middle - 10}]
set_io_pin_constraint -pin_names [get_ports scan_clk] -region bottom:[expr {$middle - 9}]-[expr {$middle - 5}]
set_io_pin_constraint -pin_names [get_ports {clk_fab rst_fab_n}] -region bottom:[expr {$width - 20}]-[expr {$width - 8}]
