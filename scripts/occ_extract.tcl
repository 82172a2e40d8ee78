# Clock controllers of a routed database as a small netlist, with SDF at one corner
#   ODB=... SPEF=... CORNER=SS|FF OUT=folder openroad -no_init -threads 2 -exit scripts/occ_extract.tcl

set corner $::env(CORNER)
set out $::env(OUT)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

foreach path [list $::env(ODB) $::env(SPEF)] {
  if {![file exists $path]} {
    puts "FAIL: $path not found"
    exit 1
  }
}

# One corner a session, with the platform's issue of each library. The kit
# has a second SIMPLE RVT FF library, which is not read.
foreach group {AO_%s_211120 INVBUF_%s_220122 OA_%s_211120 SIMPLE_%s_211120 SEQ_%s_220123} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [glob $library_dir/asap7sc7p5t_[format $group ${flavour}_${corner}_nldm].lib*]
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

set block [ord::get_db_block]

# Controller cells and their own clock trunks
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^occ_(core|fab)[._]} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
puts "occ: [dict size $members] controller cells"
if {[dict size $members] == 0} {
  puts "FAIL: no cell named occ_core or occ_fab in $::env(ODB)"
  exit 1
}

# Fan-in of every member back to the block's ports. Nothing but buffers,
# logic and tie cells may lie on the way, or the small netlist would miss a
# state that the controllers depend on.
set ports [dict create]
set pending [dict values $members]
set failures 0
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set ports [$bterm getName] [$bterm getIoType]
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $members [$source getName]]} {
        continue
      }
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        puts "FAIL: [$inst getName] depends on [$source getName] ([[$source getMaster] getName])"
        incr failures
        continue
      }
      dict set members [$source getName] $source
      lappend pending $source
    }
  }
}
puts "occ: [dict size $members] cells with their fan-in, from ports [lsort [dict keys $ports]]"

# Controller outputs
set outputs [dict create]
foreach unit {occ_core occ_fab} {
  set gate [$block findInst $unit.u_pulse_gate.u_icg]
  if {$gate eq "NULL"} {
    puts "FAIL: $unit.u_pulse_gate.u_icg not found"
    incr failures
    continue
  }
  dict set outputs ${unit}_clk [[$gate findITerm GCLK] getNet]
}
if {$failures > 0} {
  exit 1
}

# Netlist. Icarus splits SDF names at every dot, escaped or not, so every
# name is made a plain identifier, here and in scripts/occ_sdf.tcl alike.
proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _]
}

set plain [dict create]
dict for {name inst} $members {
  dict set plain [plain_name $name] $name
}
if {[dict size $plain] != [dict size $members]} {
  puts "FAIL: two cell names become one plain name"
  exit 1
}

# Every driver in the netlist must have its wire from the SPEF, or its SDF
# would hold pin loads only.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {[dict exists $ports $driver]
      || ([regexp {^(\S+)/[A-Za-z0-9_]+$} $driver -> cell] && [dict exists $plain [plain_name $cell]])} {
    puts "FAIL: no parasitics on the net of $driver"
    incr unannotated
  }
}
if {$unannotated > 0} {
  exit 1
}
puts "occ: every driver in the netlist has parasitics"

set nets [dict create]
set lines {}
foreach name [lsort [dict keys $members]] {
  set inst [dict get $members $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [plain_name [$net getName]]
    if {[dict exists $nets $net_name] && [dict get $nets $net_name] ne [$net getName]} {
      puts "FAIL: nets [$net getName] and [dict get $nets $net_name] become one plain name"
      exit 1
    }
    dict set nets $net_name [$net getName]
    lappend pins "    .[[$iterm getMTerm] getName]($net_name)"
  }
  lappend lines "  [[$inst getMaster] getName] [plain_name $name] ("
  lappend lines [join $pins ",\n"]
  lappend lines "  );"
}

set file [open $out/occ_final.v w]
puts $file "module leduc_mrx_occ_final ("
puts $file "  [join [concat [lsort [dict keys $ports]] [dict keys $outputs]] {, }]"
puts $file ");"
foreach port [lsort [dict keys $ports]] {
  puts $file "  input $port;"
}
dict for {port net} $outputs {
  puts $file "  output $port;"
}
puts $file ""
foreach net [lsort [dict keys $nets]] {
  if {![dict exists $ports $net]} {
    puts $file "  wire $net;"
  }
}
puts $file ""
dict for {port net} $outputs {
  puts $file "  assign $port = [plain_name [$net getName]];"
}
puts $file ""
puts $file [join $lines "\n"]
puts $file "endmodule"
close $file
puts "occ: wrote $out/occ_final.v"

# SDF of the whole block, cut down to these cells by scripts/occ_sdf.tcl
write_sdf -divider . -digits 6 -no_timestamp $out/block_$corner.sdf
puts "occ: wrote $out/block_$corner.sdf"
