# SDF of the block cut down to the cells of the controllers' netlist
#   tclsh scripts/occ_sdf.tcl occ_final.v block_SS.sdf SS occ_final_SS.sdf

lassign $argv netlist_file block_file corner out_file

# Icarus splits SDF names at every dot, escaped or not, so the netlist has
# plain names and the SDF gets the same.
proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _]
}

# Tie cells have no arcs, so the SDF has no entry for them
set kept [dict create]
set expected 0
set netlist [open $netlist_file r]
while {[gets $netlist line] >= 0} {
  regexp {^module ([A-Za-z0-9_]+)} $line -> module
  if {[regexp {^  ([A-Za-z0-9_]+)_ASAP7_75t_[A-Z]+ ([A-Za-z0-9_]+) \($} $line -> master instance]} {
    dict set kept $instance 1
    if {![string match TIE* $master]} {
      incr expected
    }
  }
}
close $netlist

# Icarus takes the typical value, which OpenSTA leaves empty. It gets the
# late value at SS and the early one at FF. Icarus also reads every value in
# the cell models' unit of 1 ns and ignores TIMESCALE, so values in
# picoseconds are scaled here.
if {$corner eq "SS"} {
  set typical {([ns \1]:[ns \2]:[ns \2])}
} else {
  set typical {([ns \1]:[ns \1]:[ns \2])}
}

set scale 1.0
proc ns {value} {
  return [format %.6f [expr {$value * $::scale}]]
}

proc typical_values {text} {
  return [subst -novariables -nobackslashes [regsub -all {\(([-0-9.]+)::([-0-9.]+)\)} $text $::typical]]
}

# Icarus cannot parse a condition that ORs two terms, nor an empty delay,
# and checks no timing. Conditional arcs and timing checks are therefore
# left out, and each arc keeps the delay that OpenSTA gives it without a
# condition.
set input [open $block_file r]
set output [open $out_file w]
set cell {}
set depth 0
set skip_depth -1
set cells 0
set interconnects 0
while {[gets $input line] >= 0} {
  if {$depth == 0 && [regexp {^\s*\(CELL\s*$} $line]} {
    set cell [list $line]
    set depth 1
    continue
  }
  if {$depth == 0} {
    if {[regexp {^\s*\(TIMESCALE\s+(\S+)\s*\)} $line -> timescale]} {
      set scale [dict get {1ps 0.001 1ns 1.0} $timescale]
      set line " (TIMESCALE 1ns)"
    }
    puts $output [regsub -all {([-0-9.]+)::([-0-9.]+)} $line {\1:\2:\2}]
    continue
  }
  set outer_depth $depth
  incr depth [expr {[string length [string map {) {}} $line]] - [string length [string map {( {}} $line]]}]
  if {$skip_depth >= 0} {
    if {$depth <= $skip_depth} {
      set skip_depth -1
    }
    continue
  }
  if {[regexp {^\s*\((COND|TIMINGCHECK)\M} $line]} {
    if {$depth > $outer_depth} {
      set skip_depth $outer_depth
    }
    continue
  }

  # A pin is its cell's name, a dot that is not escaped, and the pin name
  if {[regexp {^(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(.*)$} $line -> head from to tail]} {
    if {[regexp {^(.*[^\\])\.([A-Za-z0-9_]+)$} $to -> to_cell to_pin] && [dict exists $kept [plain_name $to_cell]]} {
      if {[regexp {^(.*[^\\])\.([A-Za-z0-9_]+)$} $from -> from_cell from_pin]} {
        set from [plain_name $from_cell].$from_pin
      }
      lappend cell "$head$from [plain_name $to_cell].$to_pin$tail"
      incr interconnects
    }
  } elseif {[regexp {^(\s*\(INSTANCE\s+)(\S+)(\s*\).*)$} $line -> head instance tail]} {
    lappend cell "$head[plain_name $instance]$tail"
  } elseif {[regexp {^\s*\(INSTANCE\s*\)} $line]} {
    set cell [list [lindex $cell 0] "  (CELLTYPE \"$module\")" $line]
  } else {
    lappend cell $line
  }

  if {$depth == 0} {
    set instance {}
    foreach item $cell {
      if {[regexp {^\s*\(INSTANCE\s*(\S*)\s*\)} $item -> instance]} {
        break
      }
    }
    if {$instance eq "" || [dict exists $kept $instance]} {
      puts $output [typical_values [join $cell "\n"]]
      if {$instance ne ""} {
        incr cells
      }
    }
  }
}
close $input
close $output

puts "occ: $out_file has $cells cells and $interconnects interconnects, the netlist [dict size $kept] cells"
if {$cells != $expected} {
  puts "FAIL: [expr {$expected - $cells}] cells of $netlist_file have no delays in $block_file"
  exit 1
}
