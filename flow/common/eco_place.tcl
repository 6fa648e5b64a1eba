# Placement of an ECO's new cells in the free stretches of the rows of a routed database
#
# A stretch is free where no cell stands and no wire of another net runs on M1 or M2, so that
# the new cell's pins can be reached without moving a held wire. The fillers must have been
# removed first.

proc row_stretches {block} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {$dbu / 10}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [$site getWidth]]
  }

  # taken stretches of each row's y, from cells and from wires on M1 and M2
  set taken [dict create]
  set ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex [lindex [dict get $rows [lindex $ys 0]] 0] 2] - [lindex $ys 0]}]
  set first [lindex $ys 0]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    take taken $first $height [lindex $ys end] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take taken $first $height [lindex $ys end] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape kind object x1 y1 x2 y2
      set layer [expr {$kind eq "via" ? [$object getBottomLayer] : $object}]
      if {[$layer getRoutingLevel] <= 2} {
        take taken $first $height [lindex $ys end] [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2
      }
    }
  }

  # free stretches: each row less what is taken over it
  set stretches {}
  foreach y $ys {
    set blocked [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach row [dict get $rows $y] {
      lassign $row left right top orient site_width
      set start $left
      foreach interval $blocked {
        lassign $interval x1 x2
        if {$x2 <= $start || $x1 >= $right} {
          continue
        }
        if {$x1 > $start} {
          lappend stretches [list $y $orient $left $site_width $start $x1]
        }
        set start [expr {max($start, $x2)}]
      }
      if {$start < $right} {
        lappend stretches [list $y $orient $left $site_width $start $right]
      }
    }
  }
  return $stretches
}

# Adds [x1, x2) to every row whose height [y1, y2) overlaps
proc take {taken_name first height last x1 y1 x2 y2} {
  upvar $taken_name taken
  set bottom [expr {max($first, $first + (($y1 - $first) / $height) * $height)}]
  for {set y $bottom} {$y < $y2 && $y <= $last} {incr y $height} {
    if {$y + $height > $y1} {
      dict lappend taken $y [list $x1 $x2]
    }
  }
}

# Puts inst on the free stretch nearest to (x, y), at a site, in the row's orientation, and
# takes that place from the stretch. Returns the updated stretches and the distance moved.
proc place_in_stretch {inst x y stretches} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  set index 0
  foreach stretch $stretches {
    lassign $stretch row_y orient origin site_width start end
    set first_site [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
    set last_site [expr {$origin + (($end - $width - $origin) / $site_width) * $site_width}]
    if {$last_site >= $first_site} {
      set wanted [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
      set column [expr {min(max($wanted, $first_site), $last_site)}]
      set cost [expr {abs($column + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $column $row_y $orient]
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 853 "eco_place: no free stretch for [$inst getName]"
  }
  lassign $best index column row_y orient
  $inst setOrient $orient
  $inst setLocation $column $row_y
  $inst setPlacementStatus PLACED
  lassign [lindex $stretches $index] - - origin site_width start end
  set pieces {}
  if {$column > $start} {
    lappend pieces [list $row_y $orient $origin $site_width $start $column]
  }
  if {$column + $width < $end} {
    lappend pieces [list $row_y $orient $origin $site_width [expr {$column + $width}] $end]
  }
  return [list [lreplace $stretches $index $index {*}$pieces] $best_cost]
}
