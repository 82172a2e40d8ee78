# Placement tolerance of the project: core outline 1.4:1 within 1%, utilisation 45% to 52% (target 48%), SLVT at most 32% of cells
#   ODB=... [CASE=tests/cases/x.tcl] openroad -no_init -exit scripts/check_targets.tcl

set ratio_target 1.4
set ratio_tolerance 0.01
set utilisation_low 45.0
set utilisation_high 52.0
set utilisation_target 48.0
set slvt_limit 32.0

read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}

set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Instances by kind
set cells 0
set taps 0
set fillers 0
set macros 0
set flavours [dict create L 0 R 0 SL 0 other 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [um2 $master]}]
  } elseif {[$master isFiller]} {
    incr fillers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + [um2 $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr flavours $flavour
  }
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $::env(ODB)"
  exit 1
}

# SLVT share of the standard cells
set slvt [dict get $flavours SL]
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= $slvt_limit}] slvt [format "%d of %d cells, %.1f%% (limit %.0f%%; LVT %d, RVT %d, other %d; %d taps and %d fillers and decaps not counted)" \
  $slvt $cells $share $slvt_limit [dict get $flavours L] [dict get $flavours R] [dict get $flavours other] $taps $fillers]

# Core outline
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
  puts "FAIL: the database has no core area"
  exit 1
}
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio / $ratio_target - 1.0) <= $ratio_tolerance}] aspect_ratio [format "core %.2f x %.2f um, %.4f:1 (%+.2f%% from %.1f:1, tolerance %.0f%%)" \
  $core_width $core_height $ratio [expr {100.0 * ($ratio / $ratio_target - 1.0)}] $ratio_target [expr {100.0 * $ratio_tolerance}]]

# Utilisation: standard cells, taps and macros over the core; fillers and decaps left out
set core_area [expr {$core_width * $core_height}]
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
result [expr {$utilisation >= $utilisation_low && $utilisation <= $utilisation_high}] utilisation [format "%.1f%% (target %.0f%%, tolerance %.0f%% to %.0f%%): cells %.0f um2, taps %.0f um2, %d macros %.0f um2, core %.0f um2" \
  $utilisation $utilisation_target $utilisation_low $utilisation_high $cell_area $tap_area $macros $macro_area $core_area]

if {$failures} {
  puts "check_targets: $failures FAILED"
  exit 1
}
puts "check_targets: all passed"
