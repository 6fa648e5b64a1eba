# dpd_phase floorplan: scan flops, then the six table macros along the far edge

source $::env(COMMON_FLOW)/scan_swap.tcl
source $::env(COMMON_FLOW)/vt_swap.tcl

# Offsets are kept on a 0.432 um grid, a common multiple of the M1 to M5 pitches and the
# site width, so that the macro pins stay on track in every copy of the partition.
proc snap_down {value} {
  return [expr {floor($value / 0.432 + 1e-6) * 0.432}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tables by tap
set gains {}
set crosses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_tap([0-9]+)_(gain|cross)} $name -> tap kind]} {
    utl::error FLW 201 "floorplan: table macro $name is neither a gain nor a cross-term table"
  }
  if {$kind eq "gain"} {
    dict set gains $tap $inst
  } else {
    dict set crosses $tap $inst
  }
}
set taps [lsort -integer [dict keys $gains]]
if {[llength $taps] < 2 || [lsort -integer [dict keys $crosses]] ne $taps} {
  utl::error FLW 202 "floorplan: gain taps {$taps} and cross-term taps {[dict keys $crosses]} differ"
}

# Tap pairs
#
# Each pair is a gain table flipped MY, a logic column of about 12 um and a cross-term table
# in R0, so that both macros face the column with their pin edge. The pairs are spread evenly
# along the far edge, tap 0 at the west end.
set master [[dict get $gains [lindex $taps 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set column_width 12.0
set pair_step [snap_down [expr {$macro_width + $column_width}]]
set pair_width [expr {$pair_step + $macro_width}]
set pairs [llength $taps]
set pitch [expr {($core_right - $core_left) / $pairs}]
set macro_y [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]

foreach tap $taps {
  set centre [expr {$core_left + ($tap + 0.5) * $pitch}]
  set gain_x [snap_down [expr {$centre - $pair_width / 2}]]
  set cross_x [expr {$gain_x + $pair_step}]
  place_macro -macro_name [[dict get $gains $tap] getName] -location [list $gain_x $macro_y] -orientation MY
  place_macro -macro_name [[dict get $crosses $tap] getName] -location [list $cross_x $macro_y] -orientation R0
  utl::info FLW 203 [format "floorplan: tap %d gain at %.3f cross at %.3f, y %.3f" $tap $gain_x $cross_x $macro_y]
}
