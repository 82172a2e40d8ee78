# scan_en held low again after repair_design, as the functional constraints have it
set_case_analysis 0 [get_ports scan_en]

# Setup repair at placement
# Timing-driven placement took most of the stage's time, so the paths are
# repaired here instead, on placement parasitics. On place-5's database this
# took clk_core from -241 to -10 ps in eight minutes, most of it from the
# last moves, so the iterations are not capped. The margin is the flow's
# setup margin, which routing takes back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACEMENT_SETUP_MARGIN) -repair_tns 0 -verbose
report_tns -digits 1
report_wns -digits 1
