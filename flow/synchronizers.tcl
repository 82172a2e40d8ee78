# Synchroniser pairs abutted and fixed after global placement, so that stage to stage stays within 60 ps

# A pair is an SLVT DFFHQNx1 whose QN drives the D pin of another one and
# nothing else. The first stage keeps the row and site nearest to where the
# placer put it where the row is free, and the second stage abuts it on the
# east.
set block [ord::get_db_block]
set synchroniser_master DFFHQNx1_ASAP7_75t_SL

# The second stage is sized up to DFFHQNx3. Its setup time at SS is 13.2 ps
# against the DFFHQNx1's 18.4, which takes stage to stage from 61.05 ps
# (place-5) to about 56, while its D pin loads the first stage no more.
set second_master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_SL]

proc second_stage {inst master} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$other getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq "D"} {
      return $other
    }
  }
  return ""
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Row segments long enough for a pair, nearest to a point first, counting the
# distance along the row to the segment's ends too
proc rows_near {rows x y width} {
  set ranked {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    set along [expr {max(0, $row_x0 - $x, $x + 2 * $width - $row_x1)}]
    if {$row_x1 - $row_x0 >= 4 * $width} {
      lappend ranked [list [expr {abs($row_y - $y) + $along}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# Taps and end caps are fixed already, so a pair must keep clear of them.
# Taken spans are kept by row.
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![$master isBlock] && [$master getName] ne $synchroniser_master} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free {taken x0 y x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span bx0 bx1
    if {$x0 < $bx1 && $bx0 < $x1} {
      return 0
    }
  }
  return 1
}

set pairs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synchroniser_master} continue
  set second [second_stage $inst $synchroniser_master]
  if {$second eq ""} continue
  set held [$second isDoNotTouch]
  $second setDoNotTouch 0
  $second swapMaster $second_master
  $second setDoNotTouch $held

  set width [[$inst getMaster] getWidth]
  set pair_width [expr {$width + [$second_master getWidth]}]
  lassign [$inst getLocation] x y

  # Nearest free site to the placer's spot, either way along the row, and in
  # the next rows when the row is full near the first stage. Near a macro or the
  # core edge a row can fill up on one side.
  set found 0
  foreach row [lrange [rows_near $rows $x $y $width] 0 7] {
    lassign $row row_y row_x0 row_x1 orient site
    set limit [expr {$row_x1 - $pair_width}]
    set start [expr {$row_x0 + ((min(max($x, $row_x0), $limit) - $row_x0) / $site) * $site}]
    for {set step 0} {$step <= ($row_x1 - $row_x0) / $site && !$found} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate >= $row_x0 && $candidate <= $limit
            && [free $taken $candidate $row_y [expr {$candidate + $pair_width}]]} {
          set x $candidate
          set found 1
          break
        }
      }
    }
    if {$found} break
  }
  if {!$found} {
    puts "synchronizers: no room near [$inst getName], left to the placer"
    continue
  }
  dict lappend taken $row_y [list $x [expr {$x + $pair_width}]]

  foreach stage [list $inst $second] offset [list 0 $width] {
    $stage setPlacementStatus PLACED
    $stage setOrient $orient
    $stage setLocation [expr {$x + $offset}] $row_y
    $stage setPlacementStatus FIRM
  }
  incr pairs
}
puts "synchronizers: $pairs pairs abutted and fixed"

