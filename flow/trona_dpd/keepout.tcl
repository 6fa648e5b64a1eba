# trona_dpd thermal keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 30 x 30 um centred at 65% of the width and at mid-height: no cells and no signal routing. M8
# and M9 stay open for the power mesh.
set die [$block getDieArea]
set half [expr {round(15.0 * $dbu)}]
set centre_x [expr {[$die xMin] + round(0.65 * [$die dx])}]
set centre_y [expr {[$die yMin] + round(0.50 * [$die dy])}]
set x1 [expr {$centre_x - $half}]
set y1 [expr {$centre_y - $half}]
set x2 [expr {$centre_x + $half}]
set y2 [expr {$centre_y + $half}]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows are cut over the keep-out and a 2 um ring round it. tapcell ignores placement
# blockages, and without rows the keep-out gets no taps and no M1 and M2 rails. The ring
# leaves room for the wires that turn round the keep-out's corners to the east column's pins,
# where global routing overflowed with cells right up to its edge.
set ring [expr {round(2.0 * $dbu)}]
set cut_x1 [expr {$x1 - $ring}]
set cut_y1 [expr {$y1 - $ring}]
set cut_x2 [expr {$x2 + $ring}]
set cut_y2 [expr {$y2 + $ring}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set west_sites [expr {($cut_x1 - $origin_x) / $site_width}]
  set east_start [expr {$origin_x + (($cut_x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
  }
}
