# Synchroniser stages back under their bound (route_layers.tcl)
unset_path_exceptions -to [get_pins {*u_second/D}]
set_max_delay 60 -ignore_clock_latency -from [get_cells {*u_first}] -to [get_pins {*u_second/D}]

# Figures at global route: timing per clock, clock skew and the congestion map

set report $::env(REPORTS_DIR)/5_global_route_clocks.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report

# Congestion map, drawn off screen by the GUI where OpenROAD has one
if {[ord::openroad_gui_compiled]} {
  set ::congestion_image $::env(REPORTS_DIR)/5_global_route_congestion.png
  gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width 1200 $::congestion_image
    gui::hide
  } false
}
