# Scan flops: each DFFHQN becomes the SDFH of its drive strength, before the outline is sized

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Controller flops run on a raw clock port, and synchroniser flops are the
# SLVT DFFHQNx1 pairs of their wrapper. Both stay off the chains: a chain must
# never pass through a synchroniser or the controller that clocks it.
proc clocked_by_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge strength flavour]} {
    continue
  }
  if {$flavour eq "SL" || [clocked_by_port $inst]} {

    # Controller flops take the SLVT master, as the synchronisers have it.
    if {$flavour ne "SL"} {
      $inst swapMaster [$db findMaster DFF${edge}QNx${strength}_ASAP7_75t_SL]
    }
    $inst setDoNotTouch 1
    incr kept
    continue
  }

  # SDFH/SDFL share D, CLK and QN with the plain flop and add SE and SI.
  set scan_master [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$flavour]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# The controllers' clock gates and mux keep their SLVT masters too, so that
# repair never trades them for slower ones on the clock path. The macros'
# clock gates stay free, or repair could not buffer the nets into them.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match ICG* $master] && [string match occ_* [$inst getName]]) || ([string match OR2* $master] && [string match *u_mux [$inst getName]])} {
    $inst setDoNotTouch 1
  }
}

puts "scan_swap: $swapped flops swapped to scan flops, $kept synchroniser and controller flops kept"
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
