# Picture of a database: macros, cells and the signal routing of every layer
# (supply nets hidden),
# drawn off screen by the GUI. ODB= the database, OUT= the PNG, WIDTH= pixels.
read_db $::env(ODB)
set out $::env(OUT)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
if {![ord::openroad_gui_compiled]} {
  puts "FAIL: this OpenROAD has no GUI, so no picture"
  exit 1
}
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $width $out
  gui::hide
" false
if {![file exists $out]} {
  puts "FAIL: no picture written to $out"
  exit 1
}
puts "wrote $out"
