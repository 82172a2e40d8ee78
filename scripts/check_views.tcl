# Hand-off views read back, and the models' port arcs against flat timing
#   VIEWS=build/views RESULTS=... [FLAT=0|logs] [LOGS=folder] openroad -no_init -exit scripts/check_views.tcl

set modes {func shift capture}
set corners {WC BC}
set layers {M1 M2 M3 M4 M5 M6 M7}

# Flat figures of every boundary arc for one mode and corner, in a session
# of its own, with each output's load
if {[info exists ::env(VIEWS_FLAT_CORNER)]} {
  set mode $::env(VIEWS_FLAT_MODE)
  set corner $::env(VIEWS_FLAT_CORNER)
  set process [dict get {WC SS BC FF} $corner]
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${process}_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
  read_liberty $library_dir/fakeram_256x64.lib
  read_liberty $library_dir/fakeregfile_128x64.lib
  read_db $::env(RESULTS)/6_final.odb
  read_spef $::env(RESULTS)/6_final_$corner.spef

  # The models are written without the constraints' driving cells, so the
  # flat paths are timed the same way.
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  source [file dirname [info script]]/../flow/flat_arcs.tcl
  dict for {key value} [flat_arcs] {
    puts [format "FLAT %s %.3f" [join $key |] $value]
  }
  foreach port [get_ports * -filter "direction == output"] {
    puts [format "LOAD %s %.4f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }
  exit 0
}

set views $::env(VIEWS)
set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Every view present and not empty
set files [list leduc_mrx.gds leduc_mrx.lef leduc_mrx.v]
foreach corner $corners {
  lappend files leduc_mrx_$corner.spef
  foreach mode $modes {
    lappend files leduc_mrx_${mode}_$corner.lib leduc_mrx_${mode}_${corner}_min.lib
  }
}
foreach mode $modes {
  lappend files constraints/$mode.sdc
}
foreach file $files {
  set ok [expr {[file exists $views/$file] && [file size $views/$file] > 0}]
  result $ok file "$file [expr {$ok ? "[file size $views/$file] bytes" : "missing or empty"}]"
}

# Constraints: every file that a mode sources is handed over with it
foreach mode $modes {
  if {![file exists $views/constraints/$mode.sdc]} continue
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+constraints/(\S+)} [read_file $views/constraints/$mode.sdc]] {
    result [file exists $views/constraints/$sourced] sdc "$mode.sdc sources constraints/$sourced"
  }
}

# SPEF headers
foreach corner $corners {
  set path $views/leduc_mrx_$corner.spef
  if {![file exists $path]} continue
  set channel [open $path]
  set header [read $channel 4096]
  close $channel
  result [regexp {\*DESIGN\s+"leduc_mrx"} $header] spef "leduc_mrx_$corner.spef names design leduc_mrx"
}

# Netlist ports, bit by bit, from the declarations ahead of the first cell
set ports {}
if {[file exists $views/leduc_mrx.v]} {
  set module_found 0
  set channel [open $views/leduc_mrx.v]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+leduc_mrx\M} $line]} {
      set module_found 1
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports $name\[$bit\] $direction
        }
      }
    } elseif {$module_found && [regexp {^\s*[A-Za-z]\w*\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $channel
  result [expr {$module_found && [dict size $ports] > 0}] netlist \
    "module leduc_mrx [expr {$module_found ? "with [dict size $ports] port bits" : "not found"}]"
}

# GDS, read by KLayout
if {[file exists $views/leduc_mrx.gds]} {
  if {![info exists ::env(PYTHON_EXE)]} {
    result 0 gds "PYTHON_EXE is not set, so the GDS was not read"
  } else {
    set gds_ok [expr {![catch {exec $::env(PYTHON_EXE) [file dirname [info script]]/check_views.py $views/leduc_mrx.gds 2>@1} output]}]
    puts $output
    result $gds_ok gds "leduc_mrx.gds read by KLayout"
  }
}

# LEF: each port a pin with a layer, and obstructions on every routing layer
set pin_layers {}
set obstructions {}
if {[file exists $views/leduc_mrx.lef]} {
  set macro ""
  set size ""
  set pin ""
  set in_obs 0
  foreach line [split [read_file $views/leduc_mrx.lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size "$width x $height um"
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pin_layers $pin {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\M} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$in_obs} {
        lappend obstructions $layer
      } elseif {$pin ne ""} {
        dict lappend pin_layers $pin $layer
      }
    }
  }
  result [expr {$macro eq "leduc_mrx" && $size ne ""}] lef "macro [expr {$macro eq "" ? "none" : $macro}], size [expr {$size eq "" ? "none" : $size}]"
  set missing {}
  foreach port [dict keys $ports] {
    if {![dict exists $pin_layers $port] || [llength [dict get $pin_layers $port]] == 0} {
      lappend missing $port
    }
  }
  result [expr {[llength $missing] == 0 && [dict size $ports] > 0}] lef \
    "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports are pins with a layer[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
  foreach supply {VDD VSS} {
    result [expr {[dict exists $pin_layers $supply] && "M7" in [dict get $pin_layers $supply]}] lef "$supply pin on M7"
  }
  foreach layer $layers {
    result [expr {$layer in $obstructions}] lef "obstruction on $layer"
  }
}

# Liberty models, read by OpenSTA. The twelve models share a cell name, so
# OpenSTA warns of every arc that one has and another lacks.
suppress_message STA 1111
foreach corner $corners {
  foreach library [concat {*}[lmap mode $modes {list leduc_mrx_${mode}_$corner leduc_mrx_${mode}_${corner}_min}]] {
    set path $views/$library.lib
    if {![file exists $path]} continue
    if {[catch {read_liberty $path} message]} {
      result 0 liberty "$library.lib not read: $message"
      continue
    }
    if {[llength [get_lib_cells -quiet $library/leduc_mrx]] == 0} {
      result 0 liberty "$library has no cell leduc_mrx"
      continue
    }
    set missing [lmap port [dict keys $ports] {
      if {[llength [get_lib_pins -quiet $library/leduc_mrx/$port]] > 0} continue
      set port
    }]
    result [expr {[llength $missing] == 0 && [dict size $ports] > 0}] liberty \
      "$library/leduc_mrx has [expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
  }
}

# Port arcs of a model, as a dictionary from pin to its timing groups, with
# each pin's own capacitance under the key capacitance
proc model_arcs {path} {
  set arcs {capacitance {}}
  set pin ""
  set arc {}
  set table ""
  set depth 0
  set arc_depth -1
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      dict set arcs $pin {}
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && $arc_depth < 0 && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance]} {
      dict set arcs capacitance $pin $capacitance
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set arc {}
      set arc_depth $depth
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
      dict set arc $table index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      dict set arc $table index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      dict set arc $table values [split [string map {" " ""} $values] ,]
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$arc_depth >= 0 && $depth == $arc_depth} {
      dict lappend arcs $pin $arc
      set arc_depth -1
    }
  }
  return $arcs
}

# A table's value at a load, linear between its points
proc table_value {arc table load} {
  set index [dict get $arc $table index]
  set values [dict get $arc $table values]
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

# The worse of rise and fall of one arc kind, or "" without that arc
proc arc_value {arcs pin related kind load} {
  set types [dict get {setup {setup_rising} hold {hold_rising} clock_to_output {rising_edge}} $kind]
  set tables [expr {$kind eq "clock_to_output" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
  set worst ""
  foreach arc [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}] {
    if {![dict exists $arc type] || [dict get $arc type] ni $types} continue
    if {![dict exists $arc related] || [dict get $arc related] ne $related} continue
    foreach table $tables {
      if {![dict exists $arc $table values]} continue
      set value [table_value $arc $table $load]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Every port of the three interfaces keeps its arcs to the clock that its
# budget counts from in each mode: inputs a setup and a hold arc, outputs a
# clock-to-output arc.
set interface_clocks {
  func    {in_ clk_core  ddp_ clk_fab   cfg_ clk_cfg}
  shift   {in_ scan_clk  ddp_ scan_clk  cfg_ scan_clk}
  capture {in_ clk_core  ddp_ clk_fab   cfg_ scan_clk}
}
set models {}
foreach corner $corners {
  foreach mode $modes {
    set path $views/leduc_mrx_${mode}_$corner.lib
    if {![file exists $path]} continue
    set arcs [model_arcs $path]
    dict set models ${mode}_$corner $arcs
    set checked 0
    set missing {}
    dict for {port direction} $ports {
      if {![regexp {^(in_|ddp_|cfg_)} $port -> prefix]} continue
      set related [dict get $interface_clocks $mode $prefix]
      set kinds [expr {$direction eq "input" ? {setup hold} : {clock_to_output}}]
      foreach kind $kinds {
        incr checked
        if {[arc_value $arcs $port $related $kind 0.0] eq ""} {
          lappend missing "$port $kind"
        }
      }
    }
    result [expr {$checked > 0 && [llength $missing] == 0}] arcs \
      "leduc_mrx_${mode}_$corner.lib [expr {$checked - [llength $missing]}] of $checked interface arcs[expr {[llength $missing] ? ", missing [join [lrange $missing 0 5] {, }]" : ""}]"
  }
}

# Flat figures of every mode and corner, three sessions at a time.
# FLAT=logs reads those of an earlier run instead.
set log_dir [expr {[info exists ::env(LOGS)] ? $::env(LOGS) : $views}]
file mkdir $log_dir
set flat_source [expr {[info exists ::env(FLAT)] ? $::env(FLAT) : "run"}]
set flat {}
set loads {}
set pairs {}
foreach corner $corners {
  foreach mode $modes {
    lappend pairs $mode $corner
  }
}
if {$flat_source eq "0"} {
  result 0 flat "flat timing not run (FLAT=0)"
} elseif {$flat_source ne "logs" && ![file exists $::env(RESULTS)/6_final.odb]} {
  result 0 flat "$::env(RESULTS)/6_final.odb not found"
} else {
  set stopped {}
  if {$flat_source ne "logs"} {
    for {set first 0} {$first < [llength $pairs]} {incr first 6} {
      set running {}
      foreach {mode corner} [lrange $pairs $first [expr {$first + 5}]] {
        set ::env(VIEWS_FLAT_MODE) $mode
        set ::env(VIEWS_FLAT_CORNER) $corner
        lappend running ${mode}_$corner [open |[list openroad -no_init -no_splash -threads 2 -exit [info script] 2>@1] r]
      }
      foreach {name channel} $running {
        set text [read $channel]
        if {[catch {close $channel}]} {
          dict set stopped $name 1
        }
        set log [open $log_dir/flat_$name.log w]
        puts -nonewline $log $text
        close $log
      }
    }
    unset -nocomplain ::env(VIEWS_FLAT_MODE) ::env(VIEWS_FLAT_CORNER)
  }
  foreach {mode corner} $pairs {
    set log_path $log_dir/flat_${mode}_$corner.log
    if {![file exists $log_path]} {
      result 0 flat "${mode}_$corner: $log_path not found"
      continue
    }
    set found 0
    foreach line [split [read_file $log_path] \n] {
      if {[regexp {^FLAT (\S+) (\S+)$} $line -> key value]} {
        dict set flat ${mode}_$corner [split $key |] $value
        incr found
      } elseif {[regexp {^LOAD (\S+) (\S+)$} $line -> pin value]} {
        dict set loads ${mode}_$corner $pin $value
      }
    }
    result [expr {![dict exists $stopped ${mode}_$corner] && $found > 0}] flat \
      "${mode}_$corner: $found figures [expr {$flat_source eq "logs" ? "read from" : "written to"}] $log_path"
  }
}

# Every arc of both models of each mode and corner against flat timing, in
# ps. A model may be pessimistic, never optimistic by more than 1 ps: the
# late model's clock-to-output and latest clock arrival no earlier than flat
# timing's latest, the _min model's no later than its earliest, and setup
# and hold of both no smaller. An output arc is read at the port's load plus
# the model pin's own capacitance, as OpenSTA reads it at the top.
set tolerance 1.0
set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
foreach {mode corner} $pairs {
  if {![dict exists $flat ${mode}_$corner]} continue
  set figures [dict get $flat ${mode}_$corner]
  foreach suffix {"" _min} {
    set name leduc_mrx_${mode}_$corner$suffix.lib
    if {![file exists $views/$name]} {
      result 0 ocv "$name missing"
      continue
    }
    set arcs [model_arcs $views/$name]
    set covered {}
    set optimistic {}
    set untimed 0
    set compared 0
    set worst ""
    dict for {pin groups} $arcs {
      if {$pin eq "capacitance"} continue
      foreach arc $groups {
        if {![dict exists $arc type]} continue
        set type [dict get $arc type]
        set related [expr {[dict exists $arc related] ? [dict get $arc related] : ""}]
        set load 0.0
        if {$type eq "rising_edge" && [dict exists $loads ${mode}_$corner $pin]} {
          set load [expr {[dict get $loads ${mode}_$corner $pin] + [dict get $arcs capacitance $pin]}]
        }
        foreach {table transition} $tables {
          if {![dict exists $arc $table values]} continue
          set model [table_value $arc $table $load]
          set kind $type
          set late 1
          if {$type eq "rising_edge"} {
            set kind [expr {$suffix eq "" ? "rising_edge_max" : "rising_edge_min"}]
            set late [expr {$suffix eq ""}]
          } elseif {$type eq "min_clock_tree_path"} {
            set late 0
          }
          set key [list $pin $related $kind $transition]
          if {![dict exists $figures $key]} {
            incr untimed
            continue
          }
          dict set covered $key 1
          incr compared
          set value [dict get $figures $key]
          set pessimism [expr {$late ? $model - $value : $value - $model}]
          if {$worst eq "" || $pessimism < [lindex $worst 0]} {
            set worst [list $pessimism $key $model $value]
          }
          if {$pessimism < -$tolerance} {
            lappend optimistic [format "%s %.1f against %.1f" [join $key /] $model $value]
          }
        }
      }
    }

    # Arcs that flat timing has and the model lacks
    set missing {}
    dict for {key value} $figures {
      set kind [lindex $key 2]
      if {($suffix eq "" && $kind eq "rising_edge_min") || ($suffix eq "_min" && $kind eq "rising_edge_max")} continue
      if {![dict exists $covered $key]} {
        lappend missing [join $key /]
      }
    }
    set ok [expr {$compared > 0 && [llength $optimistic] == 0 && [llength $missing] == 0}]
    set detail "$name: $compared arcs against flat timing"
    if {$worst ne ""} {
      append detail [format ", least margin %+.1f ps (%s, model %.1f, flat %.1f)" \
        [lindex $worst 0] [join [lindex $worst 1] /] [lindex $worst 2] [lindex $worst 3]]
    }
    if {$untimed > 0} {
      append detail ", $untimed not timed flat"
    }
    if {[llength $optimistic] > 0} {
      append detail ", [llength $optimistic] optimistic: [join [lrange $optimistic 0 4] {, }]"
    }
    if {[llength $missing] > 0} {
      append detail ", [llength $missing] without a model arc: [join [lrange $missing 0 4] {, }]"
    }
    result $ok ocv $detail
  }
}
puts ""
puts "Flat timing without the constraints' driving cells, as the models are written."

if {$failures > 0} {
  puts "VIEWS FAIL: $failures failures"
  exit 1
}
puts "VIEWS PASS"
exit 0
