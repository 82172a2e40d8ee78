# Scan chains of a database, traced from scan_in to scan_out, and its netlist for the shift simulation
#   ODB=... OUT=build/scripts/scan [CASE=tests/cases/...] openroad -no_init -exit tests/scan/netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT)

# Scan inputs reached from a net through buffers and inverters, each with the
# inverters on its way. Hold and repair buffers may sit anywhere on a chain.
proc chain_loads {net inverters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverters]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$inverters + ($kind eq "INV")}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inverters]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Chains
set table [open $out_dir/chains.txt w]
set problems {}
set seen [dict create]
set on_chains 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$scan_in getNet]
  set length 0
  set inverters 0
  set ended "has no net"
  set first ""
  set last ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      set ended [expr {[llength $loads] == 0 ? "is open after $length flops" : "forks after $length flops"}]
      break
    }
    lassign [lindex $loads 0] load on_the_way
    incr inverters $on_the_way
    if {[string match *dbBTerm* $load]} {
      set ended [expr {[$load getName] eq "scan_out\[$index\]" ? "" : "ends on [$load getName]"}]
      break
    }
    set flop [$load getInst]
    if {[dict exists $seen [$flop getName]]} {
      set ended "meets [$flop getName] a second time"
      break
    }
    dict set seen [$flop getName] $index
    if {$first eq ""} {
      set first [$flop getName]
    }
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended ne ""} {
    lappend problems "chain $index $ended"
    continue
  }

  # Every scan flop inverts, since it has QN only
  set parity [expr {($length + $inverters) % 2}]
  puts $table "$index $length $parity"
  puts [format "chain %2d  %5d flops  %2d inverters  output %s  first %s  last %s" \
    $index $length $inverters [expr {$parity ? "inverted" : "true"}] $first $last]
  incr on_chains $length
}
close $table

if {$index == 0} {
  lappend problems "no scan_in port"
}
if {$on_chains != $scan_flops} {
  lappend problems "$on_chains of $scan_flops scan flops on the chains"
}
if {[llength $problems]} {
  puts "FAIL: [join $problems {; }]"
  exit 1
}
puts "$index chains, $on_chains of $scan_flops scan flops"

# A case changes the netlist only after the trace, so that the simulation
# still expects the chains of the database.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}

# write_verilog names a net as it is called, so an inner net that bears a
# port's name is joined to that port in the netlist
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }]
    puts "warning: net [$net getName] is not the port's own net, so the netlist drives the port from $drivers as well"
  }
}

# Netlist without taps, fillers and decaps, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
