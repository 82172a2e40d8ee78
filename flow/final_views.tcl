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

set model_name leduc_mrx_${mode}_$corner
write_timing_model -library_name $model_name -cell_name leduc_mrx $views/$model_name.raw.lib

# write_timing_model leaves out set_timing_derate, so each arc is widened by
# its shortfall against flat timing of the same constraints, plus a margin.
# One clock-to-output arc cannot be both the latest and the earliest arrival,
# and OpenSTA reads only the first of two such arcs, so a second model
# (_min.lib, for read_liberty -min) carries the earliest.
source flow/flat_arcs.tcl
set margin 2.0
set flat [flat_arcs]

proc table_at {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc shift_values {line offset} {
  regexp {^(\s*values\(")([^"]*)("\);?\s*)$} $line -> head values tail
  set shifted [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
set channel [open $views/$model_name.raw.lib]
set lines [split [read $channel] \n]
close $channel
set late_lines {}
set early_lines {}
set pin ""
set pin_cap 0.0
set depth 0
set group_depth -1
set moved 0
set largest 0.0
set unmatched {}
foreach line $lines {
  set opening [regexp -all {\{} $line]
  set closing [regexp -all {\}} $line]
  if {$group_depth < 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set pin_cap 0.0
    }
    regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> pin_cap
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set group_depth $depth
    } elseif {[regexp {^\s*library\s*\((\S+)\)(.*)$} $line -> name rest]} {
      lappend late_lines $line
      lappend early_lines "library (${name}_min)$rest"
    } else {
      lappend late_lines $line
      lappend early_lines $line
    }
    incr depth [expr {$opening - $closing}]
    continue
  }
  lappend group $line
  incr depth [expr {$opening - $closing}]
  if {$depth != $group_depth} continue
  set group_depth -1

  # One timing group: its kind, then each table's figure where the top will
  # read it, at the port's load plus the model pin's own capacitance
  set related ""
  set type ""
  foreach entry $group {
    regexp {related_pin\s*:\s*"([^"]+)"} $entry -> related
    regexp {timing_type\s*:\s*(\w+)} $entry -> type
  }
  set load 0.0
  if {$type eq "rising_edge"} {
    set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15 + $pin_cap}]
  }
  set late {}
  set early {}
  set table ""
  set index {}
  foreach entry $group {
    if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $entry -> name]} {
      set table [expr {[dict exists $tables $name] ? $name : ""}]
      set index {}
    } elseif {$table ne "" && [regexp {index_1\("([^"]*)"\)} $entry -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {$table ne "" && [regexp {values\("([^"]*)"\)} $entry -> text]} {
      set model [table_at $index [split [string map {" " ""} $text] ,] $load]
      set transition [dict get $tables $table]
      set key [list $pin $related [expr {$type eq "rising_edge" ? "rising_edge_max" : $type}] $transition]
      if {![dict exists $flat $key]} {
        lappend unmatched "$pin $related $type $transition"
        continue
      }
      if {$type eq "min_clock_tree_path"} {
        set offset [expr {min(0.0, [dict get $flat $key] - $margin - $model)}]
        dict set late $table $offset
        dict set early $table $offset
      } elseif {$type eq "rising_edge"} {
        dict set late $table [expr {max(0.0, [dict get $flat $key] + $margin - $model)}]
        set min_key [lreplace $key 2 2 rising_edge_min]
        if {![dict exists $flat $min_key]} {
          lappend unmatched "$pin $related $type $transition earliest"
          continue
        }
        dict set early $table [expr {min(0.0, [dict get $flat $min_key] - $margin - $model)}]
      } else {
        set offset [expr {max(0.0, [dict get $flat $key] + $margin - $model)}]
        dict set late $table $offset
        dict set early $table $offset
      }
    }
  }

  # The group moved, once for each model
  foreach {offsets model_lines} {late late_lines early early_lines} {
    set table ""
    foreach entry $group {
      if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $entry -> name]} {
        set table $name
      } elseif {[dict exists [set $offsets] $table] && [regexp {^\s*values\(} $entry]} {
        set offset [dict get [set $offsets] $table]
        set entry [shift_values $entry $offset]
        if {$offset != 0.0} {
          incr moved
          set largest [expr {max($largest, abs($offset))}]
        }
      }
      lappend $model_lines $entry
    }
  }
}
foreach {suffix model_lines} {"" late_lines _min early_lines} {
  set channel [open $views/$model_name$suffix.lib w]
  puts -nonewline $channel [join [set $model_lines] \n]
  close $channel
}
file delete $views/$model_name.raw.lib
puts [format "views: %s.lib and %s_min.lib, %d tables moved by up to %.1f ps (margin %.1f ps)" \
  $model_name $model_name $moved $largest $margin]
foreach arc $unmatched {
  puts "views: no flat figure for $arc, left as written"
}

if {$mode eq "func" && $corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/leduc_mrx.lef
  puts "views: leduc_mrx.lef"
}
