# Macro clock gates beside their macros' clock pins

# Global placement pulls a gate towards its enable logic, which leaves the
# gate's unbuffered output wire to cross the macro's pin edge. Each gate goes
# just outside the halo at its pin, and detailed placement legalises it there.
set block [ord::get_db_block]
# 2 um of macro halo and half a micron
set clearance [ord::microns_to_dbu 2.5]
set moved 0
set ungated {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend ungated [$macro getName]/[[$iterm getMTerm] getName]
      continue
    }
    set gate [$driver getInst]
    set pin [$iterm getBBox]
    set box [$macro getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      set x [expr {[$box xMin] - $clearance - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $clearance}]
    }
    $gate setLocation $x $y
    incr moved
  }
}
if {[llength $ungated] > 0} {
  error "macro_gates: macro clock pins without a clock gate: $ungated"
}
puts "macro_gates: $moved clock gates moved beside their macros' clock pins"
