# Netlist, scan chains and macro clock gates of a database, for the clock gate simulation
#   ODB=... OUT=build/scripts/gates [CASE=tests/cases/...] openroad -no_init -exit tests/gates/netlist.tcl

# Chains, case and netlist as the scan shift simulation takes them
source tests/scan/netlist.tcl

# Clock and enable pin of each macro clock
set macro_clocks {
  fakeram_256x64     {clk ce_in}
  fakeregfile_128x64 {wclk wen_in rclk ren_in}
}

# write_verilog escapes a name that is not a plain identifier
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Driver of a clock net, through the buffers that clock tree synthesis and
# repair may have put between a gate and its macro
proc clock_driver {net} {
  set buffers 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $buffers]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} {
      return [list $driver $buffers]
    }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $buffers]
}

# Macro clock gates by name
set gates {}
foreach inst [$block getInsts] {
  if {[string match *clock_gate.u_icg [$inst getName]]} {
    dict set gates [$inst getName] ""
  }
}

# Each macro clock pin and the gate that drives it
set table [open $out_dir/gates.svh w]
set problems {}
set macros 0
set pin 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clocks $master]} continue
  incr macros
  set wrapper [regsub {\.macro$} [$inst getName] {}]

  foreach {clock enable} [dict get $macro_clocks $master] {
    set name "[$inst getName]/$clock"
    lassign [clock_driver [[$inst findITerm $clock] getNet]] driver buffers
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set source [expr {$driver eq "" ? "nothing" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
      lappend problems "$name is driven by $source, not a clock gate"
      continue
    }
    set gate [[$driver getInst] getName]
    set expected [dict get {clk clock_gate wclk write_clock_gate rclk read_clock_gate} $clock]
    if {$gate ne "$wrapper.$expected.u_icg"} {
      lappend problems "$name is driven by $gate, not $wrapper.$expected.u_icg"
      continue
    }
    if {[dict get $gates $gate] ne ""} {
      lappend problems "$gate drives $name and [dict get $gates $gate]"
      continue
    }
    dict set gates $gate $name

    # The FIFO's read side is the only macro clock of the fabric domain
    set domain [expr {$clock eq "rclk"}]
    set gate_ref "dut.[verilog_name $gate]"
    set macro_ref "dut.[verilog_name [$inst getName]]"
    puts $table "initial pin_name\[$pin\] = \"[string map {\\ {}} $name]\";"
    puts $table "initial pin_domain\[$pin\] = $domain;"
    puts $table "assign gate_clock\[$pin\] = $gate_ref.CLK;"
    puts $table "assign gate_enable\[$pin\] = $gate_ref.ENA;"
    puts $table "assign macro_clock\[$pin\] = $macro_ref.$clock;"
    puts $table "assign macro_enable\[$pin\] = $macro_ref.$enable;"
    puts [format "%-52s  gate %s  %d buffers" [string map {\\ {}} $name] [string map {\\ {}} $gate] $buffers]
    incr pin
  }
}
close $table

dict for {gate name} $gates {
  if {$name eq ""} {
    lappend problems "$gate drives no macro clock pin"
  }
}
if {$macros != 13} {
  lappend problems "$macros macros, 13 expected"
}
if {[dict size $gates] != 18 || $pin != 18} {
  lappend problems "[dict size $gates] macro clock gates and $pin gated macro clock pins, 18 expected"
}
if {[llength $problems]} {
  puts "FAIL: [join $problems {; }]"
  exit 1
}
puts "$macros macros, $pin clock pins, each behind its own gate"
