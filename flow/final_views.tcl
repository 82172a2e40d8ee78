# Hand-off views of one mode at one corner: its Liberty model, and the abstract once
#   ODB=... SPEF=... VIEW_MODE=func VIEW_CORNER=WC VIEWS=build/views openroad -no_init -exit flow/final_views.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {WC SS BC FF} $corner]

# One corner a session, or the fast view takes the slow clock-to-output
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${process}_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# The constraints' driving cells would be counted into every arc of the
# model, and the neighbour's own drivers count again at the top, so they are
# left out here.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name leduc_mrx_${mode}_$corner -cell_name leduc_mrx $views/leduc_mrx_${mode}_$corner.lib
puts "views: leduc_mrx_${mode}_$corner.lib"

if {$mode eq "func" && $corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/leduc_mrx.lef
  puts "views: leduc_mrx.lef"
}
