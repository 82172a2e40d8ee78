# Pins by side: ingress west, DDP port east, register port, test pins, clocks and resets south

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

set_io_pin_constraint -pin_names [get_ports in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports ddp_*] -region right:*

# Register and test pins near the middle of the south edge
set middle [expr {$width / 2}]
set south_pins [get_ports {cfg_* scan_* clk_cfg scan_clk rst_cfg_n}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 35}]-[expr {$middle + 35}]

# Each fast clock enters below its own domain: the core's spans the die, the
# fabric's lies between the crossing FIFO and the east edge.
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] -region bottom:[expr {$middle - 45}]-[expr {$middle - 36}]
set_io_pin_constraint -pin_names [get_ports {clk_fab rst_fab_n}] -region bottom:[expr {$width - 20}]-[expr {$width - 8}]
