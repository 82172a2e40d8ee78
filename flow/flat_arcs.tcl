# Flat timing of every boundary arc, in ps, as a timing model states it

# Clock port of a clock, given as an object or by name
proc clock_object {clock} {
  if {[catch {get_name $clock} name]} {
    set name $clock
  }
  return [get_clocks $name]
}

proc clock_port {clock} {
  set sources [get_property [clock_object $clock] sources]
  if {[llength $sources] == 0} {
    return [get_name [clock_object $clock]]
  }
  return [get_full_name [lindex $sources 0]]
}

# Data delay inside the block, from the port to the path's end
proc inner_delay {path_end} {
  set first [lindex [get_property $path_end points] 0]
  return [expr {[$path_end data_arrival_time] * 1e12 - [get_property $first arrival]}]
}

proc keep_worst {arcs_name key value pick} {
  upvar $arcs_name arcs
  if {![dict exists $arcs $key] || ($pick eq "max" && $value > [dict get $arcs $key])
      || ($pick eq "min" && $value < [dict get $arcs $key])} {
    dict set arcs $key $value
  }
}

# A dictionary from {pin related_pin timing_type rise|fall} to the figure.
#   setup_rising:         data delay + setup time - capture clock latency, the largest
#   hold_rising:          capture clock latency + hold time - data delay, the largest
#   rising_edge max/min:  arrival at the output after a clock edge at 0 on its port
#   max/min_clock_tree_path: the latest and earliest clock arrival at a register
# Each figure carries the constraints' derates, as flat timing does.
proc flat_arcs {} {
  set arcs {}
  set paths 500

  foreach port [get_ports * -filter "direction == input"] {
    set pin [get_full_name $port]
    if {[llength [get_clocks -quiet $pin]] > 0} continue
    foreach transition {rise fall} {
      foreach {delay type} {max setup_rising min hold_rising} {
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
            -group_path_count $paths -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
          set clock [get_property $path_end endpoint_clock]
          if {$clock in {"" NULL}} continue
          set latency [expr {[$path_end target_clk_delay] * 1e12}]
          set check [expr {[$path_end margin] * 1e12}]
          if {$type eq "setup_rising"} {
            set value [expr {[inner_delay $path_end] + $check - $latency}]
          } else {
            set value [expr {$latency + $check - [inner_delay $path_end]}]
          }
          keep_worst arcs [list $pin [clock_port $clock] $type $transition] $value max
        }
      }
    }
  }

  foreach port [get_ports * -filter "direction == output"] {
    set pin [get_full_name $port]
    foreach transition {rise fall} {
      foreach {delay pick} {max max min min} {
        foreach path_end [find_timing_paths -${transition}_to $port -path_delay $delay \
            -group_path_count $paths -endpoint_path_count $paths -unique_paths_to_endpoint] {
          if {[$path_end is_unconstrained]} continue
          set clock [get_property $path_end startpoint_clock]
          if {$clock in {"" NULL}} continue
          set period [get_property [clock_object $clock] period]
          set arrival [expr {[$path_end data_arrival_time] * 1e12}]

          # Launch edges of a clock that the output's budget does not count from
          # lie a whole number of periods after 0
          set edge [expr {floor(($arrival - [inner_delay $path_end]) / $period) * $period}]
          keep_worst arcs [list $pin [clock_port $clock] rising_edge_$delay $transition] [expr {$arrival - $edge}] $pick
        }
      }
    }
  }

  foreach clock [all_clocks] {
    set port [clock_port $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]
    set transition ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
        set transition [expr {$from eq $to ? $from : ""}]
      } elseif {$transition ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        keep_worst arcs [list $port "" max_clock_tree_path $transition] $late max
        keep_worst arcs [list $port "" min_clock_tree_path $transition] $early min
        set transition ""
      }
    }
  }
  return $arcs
}
