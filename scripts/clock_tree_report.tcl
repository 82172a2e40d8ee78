# Clock tree insertion delay and skew of every domain in every mode, at the slow corner
#   ODB=build/flow/.../6_final.odb [SPEF=...] [CASE=tests/cases/x.tcl] [LOGS=folder] openroad -no_init -exit scripts/clock_tree_report.tcl

set modes {func shift capture}
set skew_limit 80.0
set insertion_limit 350.0

# Each mode is timed in an openroad session of its own, as sign-off does, and
# this session only gathers their rows.
if {![info exists ::env(CLOCK_TREE_MODE)]} {
  if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}] not found"
    exit 1
  }
  set log_dir [expr {[info exists ::env(LOGS)] ? $::env(LOGS) : "build"}]
  file mkdir $log_dir
  set failures 0
  set sessions {}
  foreach mode $modes {
    if {![file exists constraints/$mode.sdc]} {
      puts "FAIL $mode: constraints/$mode.sdc not found"
      incr failures
      continue
    }
    set ::env(CLOCK_TREE_MODE) $mode
    set channel [open |[list openroad -no_init -no_splash -threads 2 -exit [info script] 2>@1] r]
    dict set sessions $mode $channel
  }
  unset -nocomplain ::env(CLOCK_TREE_MODE)

  set rows {}
  dict for {mode channel} $sessions {
    set log [open $log_dir/clock_tree_$mode.log w]
    set found 0
    while {[gets $channel line] >= 0} {
      puts $log $line
      if {[regexp {^ROW (.*)$} $line -> row]} {
        lappend rows $row
        incr found
      } elseif {[regexp {^(FAIL|NOTE) } $line]} {
        puts $line
        if {[string match FAIL* $line]} {
          incr failures
        }
      }
    }
    close $log
    if {[catch {close $channel}]} {
      puts "FAIL $mode: the timing session stopped, see $log_dir/clock_tree_$mode.log"
      incr failures
    } elseif {$found == 0} {
      puts "FAIL $mode: no clock tree measured"
      incr failures
    }
  }

  puts ""
  puts [format "%-8s %-34s %-9s %6s %8s %8s %8s %7s  %s" mode root clock sinks "min ps" "mean ps" "max ps" "skew" result]
  foreach row $rows {
    lassign $row mode root clocks count minimum mean maximum
    set skew [expr {$maximum - $minimum}]
    set missed {}
    if {$skew > $skew_limit} {
      lappend missed skew
    }
    if {$maximum > $insertion_limit} {
      lappend missed insertion
    }
    if {[llength $missed] > 0} {
      incr failures
    }
    puts [format "%-8s %-34s %-9s %6d %8.1f %8.1f %8.1f %7.1f  %s" $mode $root $clocks $count \
      $minimum $mean $maximum $skew [expr {[llength $missed] ? "FAIL [join $missed {, }]" : "PASS"}]]
  }
  puts ""
  puts "Late arrivals at the slow corner with the constraints' derates, from each clock's source port."
  puts "Limits: skew $skew_limit ps, insertion $insertion_limit ps."
  if {$failures > 0} {
    puts "FAIL clock trees: $failures failures"
    exit 1
  }
  puts "PASS clock trees"
  exit 0
}

# One mode: slow corner libraries, the database and its parasitics
set mode $::env(CLOCK_TREE_MODE)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
  puts "NOTE applying $::env(CASE)"
  source $::env(CASE)
}

# The constraints come first, since a placement estimate gives clock nets
# their own wire RC only once the clocks are known.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# OpenSTA passes no rising edge through a clock gate whose enable is held at
# 1, while the gate passes the clock. Such holds are lifted here, and those at
# 0, which stop the clock in the gate too, are kept.
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins [get_full_name $gate]/ENA]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    unset_case_analysis $enable
  }
}

# Sinks: register and macro clock pins
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set sinks [lsort -unique $sinks]

# Each sink's root: the first cell above it, through buffers, inverters,
# delay cells and the clock gates of macros and register banks, that is none
# of them (a controller's pulse gate or a clock select), or a port
proc root_of {net} {
  upvar #0 roots roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set root [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "undriven"}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }] 0]
      set root [root_of [$input getNet]]
    } elseif {[string match ICG* $master] && ![string match occ_* [$inst getName]]} {
      set root [root_of [[$inst findITerm CLK] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  dict set roots $net $root
  return $root
}
set roots {}

set domains {}
set unclocked 0
foreach pin $sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    puts "FAIL $mode: [get_full_name $pin] is on no net"
    continue
  }
  set root [root_of $net]
  set edge [expr {[regexp {^S?DFFL|^SDFL} [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival in {INF -INF}} {
    incr unclocked
    dict lappend stopped $root [get_full_name $pin]
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  dict lappend domains $root [list $arrival $clocks]
}

# A sink that no clock reaches in this mode cannot be measured.
if {$unclocked > 0} {
  dict for {root pins} $stopped {
    puts "FAIL $mode: [llength $pins] sinks under $root have no clock arrival, such as [lindex $pins 0]"
  }
}
if {[dict size $domains] == 0} {
  puts "FAIL $mode: no clocked sinks found"
}

# Clock edges are at 0 in every mode, so an arrival is the insertion delay.
dict for {root entries} $domains {
  set times [lmap entry $entries {lindex $entry 0}]
  set clocks [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 1}]]]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  puts [list ROW $mode $root [join $clocks ,] [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
