# Channel keep-outs: no cells between macros, or between a macro and the core edge, where the gap is narrower than 14 um

set block [ord::get_db_block]
set narrowest 14.0
set core [$block getCoreArea]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The core's edges count as zero-width neighbours.
set edges [list \
  [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]

set limit [ord::microns_to_dbu $narrowest]
set count 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b [concat $boxes $edges] {
    lassign $b bx0 by0 bx1 by1

    # Side by side: b lies east of a and they share some height
    set gap [expr {$bx0 - $ax1}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$gap > 0 && $gap < $limit && $high > $low} {
      odb::dbBlockage_create $block $ax1 $low $bx0 $high
      incr count
    }
    set gap [expr {$ax0 - $bx1}]
    if {$gap > 0 && $gap < $limit && $high > $low && $bx0 == $bx1} {
      odb::dbBlockage_create $block $bx1 $low $ax0 $high
      incr count
    }

    # Stacked: b lies north of a and they share some width
    set gap [expr {$by0 - $ay1}]
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$gap > 0 && $gap < $limit && $high > $low} {
      odb::dbBlockage_create $block $low $ay1 $high $by0
      incr count
    }
    set gap [expr {$ay0 - $by1}]
    if {$gap > 0 && $gap < $limit && $high > $low && $by0 == $by1} {
      odb::dbBlockage_create $block $low $by1 $high $ay0
      incr count
    }
  }
}

# Rows are cut out of the blockages, so that no tap or end cap lands in them.
set cuts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$x1 <= $p0 || $x0 >= $p1} {
        lappend kept $piece
        continue
      }
      if {$x0 > $p0} {
        lappend kept [list $p0 $x0]
      }
      if {$x1 < $p1} {
        lappend kept [list $x1 $p1]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece p0 p1
    set first [expr {($p0 - $origin_x + $site_width - 1) / $site_width}]
    set sites [expr {($p1 - $origin_x) / $site_width - $first}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$part $site [expr {$origin_x + $first * $site_width}] $origin_y $orient $direction $sites $site_width
    incr part
  }
}
puts "channels: $count placement blockages in gaps under $narrowest um"
