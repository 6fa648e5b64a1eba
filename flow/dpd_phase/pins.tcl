# dpd_phase pins, all on the south edge on M5
#
# The south edge faces the spine in every placement (the top row is R0 and the bottom row MX).
# Its first 36 um at the west end face the thermal keep-out and carry no pin. clk sits at the
# middle of the edge, and the groups follow the data flow: test and MBIST stream, coefficient
# broadcast and controls to the west of clk, the tap bus to the east, and the output sample at
# the east end, nearest the output register of the top. Pins are placed after the grid, on
# M5 tracks clear of the M5 straps.

set keep_out 36.0
set edge_margin 1.0
set strap_clearance 0.1
set chains $::env(SCAN_CHAINS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set layer [$tech findLayer M5]

# Free M5 tracks
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] / double($dbu) - $strap_clearance}] \
                             [expr {[$box xMax] / double($dbu) + $strap_clearance}]]
      }
    }
  }
}
if {![llength $straps]} {
  utl::error FLW 301 "pins: no M5 strap found, the grid must be built first"
}

set tracks {}
foreach x_dbu [[$block findTrackGrid $layer] getGridX] {
  set x [expr {$x_dbu / double($dbu)}]
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend tracks $x
  }
}

# Pin order
#
# The tap bus is ordered by bit, then lane, then current before previous cycle, so that the
# eight sources of each window select bit arrive side by side. Each chain's scan in and out
# go near the middle of the strip of flops that the chain is stitched through.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west {}
lappend west test_se mbist_select mbist_clear mbist_write mbist_read
lappend west {*}[bus_bits mbist_addr 6] mbist_data {*}[bus_bits mbist_fail 6]
lappend west coef_valid {*}[bus_bits coef_tap 2] {*}[bus_bits coef_addr 6] coef_half
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west "coef_gain\[$bit\]" "coef_cross\[$bit\]"
}
lappend west rst_n {*}[bus_bits phase_id 2] tap_valid tap_set tap_loaded

set east {}
# The previous tap word holds only the upper lanes that a window reads (the tap bus of the
# specification's interface section): the width of each bus gives its first lane.
proc bus_width {block name} {
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}
set prev_sample_first [expr {4 - [bus_width $block tap_sample_prev] / 32}]
set prev_index_first [expr {4 - [bus_width $block tap_index_prev] / 6}]
for {set bit 0} {$bit < 32} {incr bit} {
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend east "tap_sample_cur\[[expr {32 * $lane + $bit}]\]"
    if {$lane >= $prev_sample_first} {
      lappend east "tap_sample_prev\[[expr {32 * ($lane - $prev_sample_first) + $bit}]\]"
    }
  }
}
for {set bit 0} {$bit < 6} {incr bit} {
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend east "tap_index_cur\[[expr {6 * $lane + $bit}]\]"
    if {$lane >= $prev_index_first} {
      lappend east "tap_index_prev\[[expr {6 * ($lane - $prev_index_first) + $bit}]\]"
    }
  }
}
lappend east out_valid {*}[bus_bits out_data 32]

# Scan pins go into the sequence at their strip's share of the edge
set middle [expr {$width / 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {($chain + 0.5) * $width / $chains}]
  set pair [list "test_si\[$chain\]" "test_so\[$chain\]"]
  if {$target < $middle} {
    set share [expr {max(0.0, ($target - $keep_out) / ($middle - $keep_out))}]
    set west [linsert $west [expr {int($share * [llength $west])}] {*}$pair]
  } else {
    set share [expr {($target - $middle) / ($width - $middle)}]
    set east [linsert $east [expr {int($share * [llength $east])}] {*}$pair]
  }
}

# Every port exactly once
set listed [lsort [concat $west $east clk]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {$listed ne [lsort $ports]} {
  utl::error FLW 302 "pins: the pin order does not list the partition's ports exactly"
}

# Placement
proc spread {pins tracks low high} {
  set free {}
  foreach x $tracks {
    if {$x >= $low && $x <= $high} {
      lappend free $x
    }
  }
  if {[llength $free] < [llength $pins]} {
    utl::error FLW 303 "pins: [llength $pins] pins but [llength $free] free tracks from $low to $high um"
  }
  set step [expr {double([llength $free]) / [llength $pins]}]
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set x [lindex $free [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name [lindex $pins $i] -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  }
}

set clock_x [lindex $tracks [lsearch -bisect -real $tracks $middle]]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.2} -force_to_die_boundary
spread $west $tracks [expr {$keep_out + $edge_margin}] [expr {$clock_x - $edge_margin}]
spread $east $tracks [expr {$clock_x + $edge_margin}] [expr {$width - $edge_margin}]
utl::info FLW 304 [format "pins: %d west of clk, %d east, clk at %.3f um" [llength $west] [llength $east] $clock_x]
