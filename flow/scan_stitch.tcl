# Scan chains: 16, none mixing domains, balanced within each domain, stitched by location after the first global placement

set block [ord::get_db_block]

# Domain of a flop: follow its clock up through buffers, inverters and clock
# gates to the first cell that merges clocks (a controller's mux or the cfg
# clock mux) or to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "undriven"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# Sorted by name: an odb handle's text holds the object's address, so a list
# of handles sorted as text took the ports in another order on each run, and
# each make signoff gave another netlist and placement (place-repeat-1)
set chain_inputs [lmap name [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  $bterm getName
}]] {
  $block findBTerm $name
}]
set chain_count [llength $chain_inputs]
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}
if {$flop_count == 0 || [dict size $domains] > $chain_count} {
  error "scan_stitch: $flop_count scan flops in [dict size $domains] domains for $chain_count chains"
}

# One chain per domain, then each further chain to the domain whose chains
# are longest
set shares [dict create]
dict for {root flops} $domains {
  dict set shares $root 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
  set longest ""
  dict for {root flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Each domain is cut into vertical strips of equal count, one strip a chain,
# and each strip is walked up and down in bands so that neighbours follow each other.
set chain 0
set report {}
dict for {root flops} $domains {
  set share [dict get $shares $root]
  set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set total [llength $by_x]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $total / $share}]
    set last [expr {($strip + 1) * $total / $share - 1}]
    set members [lsort -command [list apply {{band a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      set band_a [expr {$ay / $band}]
      set band_b [expr {$by / $band}]
      if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
      if {$band_a % 2} { return [expr {$bx - $ax}] }
      return [expr {$ax - $bx}]
    }} [ord::microns_to_dbu 5.4]] [lrange $by_x $first $last]]

    set scan_in [lindex $chain_inputs $chain]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The chain's last flop drives its scan_out pin, in place of the tie cell.
    # Synthesis may have put buffers between the tie and the pin: the whole
    # cone goes, or the dead net keeps the port's name and shorts it in the
    # written netlist.
    set scan_out [$block findBTerm [string map {scan_in scan_out} [$scan_in getName]]]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set net $old
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [$net getFirstOutput]
        set next "NULL"
        if {$driver ne "NULL"} {
          set inst [$driver getInst]
          set master [[$inst getMaster] getName]
          if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "scan_stitch: [$scan_out getName] is driven by [$inst getName] ($master), not by a tie"
          }
          set input [$inst findITerm A]
          if {$input ne "NULL"} {
            set next [$input getNet]
          }
          odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
      }
    }
    $scan_out connect $previous
    lappend report [format "chain %2d %-40s %5d flops" $chain $root [llength $members]]
    incr chain
  }
}
puts [join $report "\n"]
