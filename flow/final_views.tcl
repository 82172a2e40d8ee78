# Liberty model of one mode at one corner, and the abstract with the first of them

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# One corner a session, or the fast model takes the slow clock-to-output
set process [dict get {WC SS BC FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${process}_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

read_db $::env(ODB)
read_spef $::env(SPEF)

# The model would count the constraints' driving cells into every arc, and
# the neighbour's own drivers count again at the top, so they are left out.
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
