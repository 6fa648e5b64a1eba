# trona_dpd clock leaves beside their sinks
#
# The tree builder sets its buffers at the centres of its H-tree, and the legaliser moves the
# ones that fall into the thermal keep-out to its edge. Leaf buffers of the gated capture clock
# stood up to 50 um east of their registers, which saw 91 ps of clock slew at the typical
# corner against the 60 ps limit (run trona_dpd_signoff_2). So:
#   1. each buffer whose loads are all clock sinks (registers, clock gates, macros) moves to
#      the centre of its loads when it stands more than LEAF_MOVE_DISTANCE um from it;
#   2. each clock sink whose estimated slew still exceeds CLOCK_SINK_SLEW ps at the slow
#      corner gets a buffer (CLOCK_SINK_BUFFER) of its own beside it. At the clock pins the
#      slow corner's slew is 3 to 13% over the typical one's (trona_dpd_signoff_2 parasitics).

source $::env(TOP_FLOW_DIR)/clock_procs.tcl

set leaf_distance $::env(LEAF_MOVE_DISTANCE)
set sink_slew_limit $::env(CLOCK_SINK_SLEW)
set sink_buffer_master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
set units [$block getDbUnitsPerMicron]

proc ::is_clock_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

# Clock sink pins: register, latch and clock gate CLK pins and macro clock pins on clock nets.
# The partitions' clock pins are not among them: their buffers go next to the clock port in
# the balancing that follows.
proc ::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_clock_buffer $inst] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# 1. Leaf buffers to the centre of their loads
set moved 0
set worst_move 0.0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [$output getNet]
  set loads 0
  set sinks [clock_sinks $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 || [llength $sinks] != $loads} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / $loads)}]
  set centre_y [expr {round($sum_y / $loads)}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($units)}]
  if {$distance > $leaf_distance} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
    set worst_move [expr {max($worst_move, $distance)}]
  }
}
utl::info FLW 721 [format "clock_leaves: %d leaf buffers moved to their loads, the farthest %.1f um" \
  $moved $worst_move]

# 2. Buffers beside the clock sinks whose slew is still over the limit
proc ::sink_slews {} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [clock_sinks $net] {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      lappend slews [list $iterm [get_property $pin slew_max]]
    }
  }
  return $slews
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set over {}
set worst_before 0.0
set sink_count 0
foreach entry [sink_slews] {
  lassign $entry iterm slew
  incr sink_count
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew > $sink_slew_limit} {
    lappend over $iterm
  }
}
set index 0
foreach iterm $over {
  lassign [$iterm getAvgXY] found x y
  insert_clock_buffer $iterm $sink_buffer_master clkbuf_sink_$index clknet_sink_$index \
    [expr {round($x)}] [expr {round($y)}]
  incr index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst_after 0.0
foreach entry [sink_slews] {
  set worst_after [expr {max($worst_after, [lindex $entry 1])}]
}
utl::info FLW 722 [format "clock_leaves: %d clock sinks, %d over %.0f ps given buffers of their own; worst slew %.1f ps before, %.1f ps after" \
  $sink_count [llength $over] $sink_slew_limit $worst_before $worst_after]
if {$worst_after > $sink_slew_limit} {
  utl::warn FLW 723 [format "clock_leaves: a clock sink still sees %.1f ps of slew at the slow corner" $worst_after]
}
