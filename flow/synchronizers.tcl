# Synchroniser pairs abutted and fixed after global placement, so that stage to stage stays within 60 ps

# A pair is an SLVT DFFHQNx1 whose QN drives the D pin of another one and
# nothing else. The first stage keeps the row and site nearest to where the
# placer put it, and the second stage abuts it on the east.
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

# The row segment nearest to a point, counting the distance along the row
# to the segment's ends too
proc row_at {rows x y width} {
  set best ""
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    set along [expr {max(0, $row_x0 - $x, $x + 2 * $width - $row_x1)}]
    set distance [expr {abs($row_y - $y) + $along}]
    if {$row_x1 - $row_x0 >= 4 * $width && ($best eq "" || $distance < $best_distance)} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Taps and end caps are fixed already, so a pair must keep clear of them.
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![$master isBlock] && [$master getName] ne $synchroniser_master} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
proc free {taken x0 y x1} {
  foreach box $taken {
    lassign $box bx0 by bx1
    if {$by == $y && $x0 < $bx1 && $bx0 < $x1} {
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
  lassign [row_at $rows $x $y $width] row_y row_x0 row_x1 orient site
  set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
  set limit [expr {$row_x1 - $pair_width}]
  set x [expr {min(max($x, $row_x0), $limit)}]
  while {$x <= $limit && ![free $taken $x $row_y [expr {$x + $pair_width}]]} {
    incr x $site
  }
  if {$x > $limit} {
    puts "synchronizers: no room in the row of [$inst getName], left to the placer"
    continue
  }
  lappend taken [list $x $row_y [expr {$x + $pair_width}]]

  foreach stage [list $inst $second] offset [list 0 $width] {
    $stage setPlacementStatus PLACED
    $stage setOrient $orient
    $stage setLocation [expr {$x + $offset}] $row_y
    $stage setPlacementStatus FIRM
  }
  incr pairs
}
puts "synchronizers: $pairs pairs abutted and fixed"
