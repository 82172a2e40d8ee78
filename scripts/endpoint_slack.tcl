# Setup slack at SS of every timing endpoint, one line each, for comparing a
# stage's estimate with the routed extraction (the setup-margin measurement)
#   ODB=... [SPEF=...] OUT=file openroad -no_init -exit scripts/endpoint_slack.tcl
# Without SPEF the wires are estimated from the database's global routes
# (estimate_parasitics -global_routing), or from placement if it has none.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "extracted: $::env(SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "estimated from global routes"
} else {
  error "endpoint_slack: $::env(ODB) has no global routes and no SPEF was given"
}

set out [open $::env(OUT) w]
puts $out "# $::env(ODB), $source"
set count 0
foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical -quiet */WE_IN] ] {
  set slack [get_property $pin slack_max]
  if {$slack in {INF -INF} || $slack eq ""} continue
  puts $out "[get_full_name $pin] $slack"
  incr count
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack in {INF -INF} || $slack eq ""} continue
  puts $out "[get_full_name $port] $slack"
  incr count
}
close $out
puts "endpoint_slack: $count endpoints, $source"
if {$count == 0} {
  error "endpoint_slack: no endpoint had a slack"
}
