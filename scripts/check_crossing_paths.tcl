# Gray pointer data paths and synchroniser stage to stage at the slow corner
#   ODB=... [SPEF=...] [SDC=constraints/func.sdc] [CASE=tests/cases/x.tcl] openroad -no_init -exit scripts/check_crossing_paths.tcl

# Specification's bounds, in seconds as the timer reports
set gray_limit 700e-12
set stage_limit 60e-12

# Slow corner: SS libraries of every flavour, and the macros' typical views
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
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
read_sdc $sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, since no SPEF was given"
}

set failures 0
set measured 0
proc result {ok item detail} {
  global failures measured
  incr measured
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-52s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc ps {seconds} {
  return [format "%.2f ps" [expr {$seconds * 1e12}]]
}

# Synchroniser pairs: each first stage of the wrapper, with the second stage
# on its QN
set pairs {}
foreach first [get_cells *.u_first] {
  set first_name [get_full_name $first]
  set second_name [regsub {u_first$} $first_name u_second]
  set first_qn [get_nets -of_objects [get_pins $first_name/QN]]
  set second_d [get_pins -quiet $second_name/D]
  if {$second_d eq "" || [get_full_name [get_nets -of_objects $second_d]] ne [get_full_name $first_qn]} {
    result 0 $first_name "no second stage on its QN"
    continue
  }
  lappend pairs [list $first_name $second_name]
}
if {[llength $pairs] == 0} {
  puts "FAIL: no synchroniser pair found"
  exit 1
}

# Without a clock tree every register of a domain hangs on one net, and
# propagating through it would give clock slews of nanoseconds, so the
# clocks stay ideal until the database has a tree.
set clock_fanout 0
foreach pair $pairs {
  set net [get_nets -of_objects [get_pins [lindex $pair 0]/CLK]]
  set clock_fanout [expr {max($clock_fanout, [llength [get_pins -of_objects $net]])}]
}
if {$clock_fanout > 200} {
  puts "clocks: ideal, since the database has no clock tree ($clock_fanout pins on one clock net)"
} else {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated"
}

# Worst path of either edge from a clock pin into D pins, as
# {data path, setup, endpoint}. The bounds are set_max_delay
# -ignore_clock_latency, so the arrival counts from the launching clock pin.
# A path under no such bound would count from a clock edge, and is left out.
# Each search frees the paths of the one before, so each is read at once.
proc worst_path {clock_pin d_pins with_setup} {
  set worst ""
  foreach edge {-rise_to -fall_to} {
    foreach path_end [find_timing_paths -from $clock_pin $edge $d_pins -path_delay max] {
      if {![$path_end is_path_delay]} continue
      set delay [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]
      set setup [$path_end margin]
      set total [expr {$with_setup ? $delay + $setup : $delay}]
      if {$worst eq "" || $total > [lindex $worst 0]} {
        set worst [list $total $delay $setup [get_full_name [$path_end pin]]]
      }
    }
  }
  return $worst
}

# Gray row pointer bits, from their registers to the first stages
set first_d_pins [get_pins [lmap pair $pairs { string cat [lindex $pair 0] /D }]]
foreach pointer {publish_gray read_gray} {
  set bits 0
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp "\\.${pointer}\\\[(\\d+)\\\]" $name -> bit]} continue
    set worst [worst_path [get_pins $name/CLK] $first_d_pins 0]
    if {$worst eq ""} {
      result 0 "$pointer\[$bit\]" "no path under set_max_delay from $name to a synchroniser"
      continue
    }
    lassign $worst total delay setup endpoint
    incr bits
    result [expr {$delay <= $gray_limit}] "$pointer\[$bit\] to [regsub {/D$} $endpoint {}]" "data path [ps $delay] (limit [ps $gray_limit])"
  }
  if {$bits != 8} {
    result 0 $pointer "$bits of 8 bits reach a synchroniser"
  }
}

# Stage to stage, counted with the second stage's setup as a path of its own
foreach pair $pairs {
  lassign $pair first second
  set name [regsub {\.u_first$} $first {}]
  set worst [worst_path [get_pins $first/CLK] [get_pins $second/D] 1]
  if {$worst eq ""} {
    result 0 $name "no path under set_max_delay from the first stage to the second"
    continue
  }
  lassign $worst total delay setup
  result [expr {$total <= $stage_limit}] $name "[ps $total] (clock to D [ps $delay], setup [ps $setup], limit [ps $stage_limit])"
}

if {$failures} {
  puts "check_crossing_paths: $failures of $measured FAILED"
  exit 1
}
puts "check_crossing_paths: all $measured passed"
