# trona_dpd clock procedures, shared by the tree and global route stages

# Repeated trunk estimate, from the measured trunks of run trona_dpd_route_4
set ::trunk_ps_per_um 0.55

# Buffer ahead of a clock input pin, on a net of its own
proc ::insert_clock_buffer {iterm master name net_name x y} {
  set block [ord::get_db_block]
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

# Trunk from a driver to a load pin along waypoints, with a repeater every span
proc ::clock_trunk {driver load waypoints span master prefix} {
  set block [ord::get_db_block]
  set length 0
  set points {}
  set previous_x ""
  foreach {x y} $waypoints {
    if {$previous_x ne ""} {
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    lappend points [list $x $y $length]
    set previous_x $x
    set previous_y $y
  }
  set repeaters [expr {int($length / $span)}]
  if {[$load getNet] ne "NULL"} {
    $load disconnect
  }
  set output [$driver findITerm Y]
  if {[$output getNet] ne "NULL"} {
    set old [$output getNet]
    $output disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set source $driver
  for {set step 1} {$step <= $repeaters + 1} {incr step} {
    set net [odb::dbNet_create $block ${prefix}_net_$step]
    if {$net eq "NULL"} {
      utl::error FLW 716 "clock_trunk: net ${prefix}_net_$step exists already"
    }
    $net setSigType CLOCK
    [$source findITerm Y] connect $net
    if {$step > $repeaters} {
      $load connect $net
      break
    }
    set along [expr {$length * $step / double($repeaters + 1)}]
    foreach point [lrange $points 1 end] previous [lrange $points 0 end-1] {
      lassign $point x1 y1 at1
      lassign $previous x0 y0 at0
      if {$along <= $at1} {
        set fraction [expr {$at1 > $at0 ? ($along - $at0) / double($at1 - $at0) : 0.0}]
        set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
        break
      }
    }
    set repeater [odb::dbInst_create $block $master ${prefix}_$step]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set source $repeater
  }
  return $repeaters
}

# Registers on port paths
#
# From each sample, APB and scan input forward, and from each such output back, through
# combinational cells until the first register. A scan chain's first and last flops count too,
# since the scan ports have budgets in every mode.
proc ::port_walk {start forward} {
  set found {}
  set visited [dict create]
  set queue [list [list $start 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth
    if {$net eq "NULL" || $depth > 16 || [dict exists $visited $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] == $forward && [$next getNet] ne "NULL"} {
          lappend queue [list [$next getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Cells on the way from a clock net up to its root, through each driver's A pin. The walk ends
# at a port, at an undriven net or at a cell without an A pin, such as a clock gate.
proc ::clock_drivers {net} {
  set drivers {}
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend drivers $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

# Whether a register's clock passes a clock gate on its way from the root
proc ::clock_gated {inst} {
  foreach driver [clock_drivers [[$inst findITerm CLK] getNet]] {
    if {[string match ICG* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      return 1
    }
  }
  return 0
}

# First cell of a partition's trunk, on the clock port's net
proc ::phase_head {phase clock_net} {
  foreach driver [clock_drivers [[$phase findITerm clk] getNet]] {
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] eq $clock_net} {
      return $driver
    }
  }
  utl::error FLW 734 "no clock trunk from the clock port to [$phase getName]"
}

# Lag of each partition's registers behind the top's: the clk pin's arrival plus the
# partition's own register latency from its views, less the mean arrival at the top's registers
proc ::phase_lags {partitions latency corner} {
  set leaves [mean_clock_arrival clk $corner]
  return [lmap partition $partitions {expr {[clock_arrival_ps $partition/clk $corner] + $latency - $leaves}}]
}

# Fast-corner hold of the endpoints within 50 ps, as endpoint,slack_ps. The table is written
# under another name and renamed when complete, so a run that stops leaves none behind.
proc ::write_hold_table {path corner} {
  set partial $path.partial
  set table [open $partial w]
  puts $table "endpoint,slack_ps"
  set count 0
  foreach path_found [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max 50] {
    puts $table "[get_full_name [$path_found pin]],[format %.2f [sta::time_sta_ui [$path_found slack]]]"
    incr count
  }
  close $table
  if {!$count} {
    utl::error FLW 824 "no endpoint within 50 ps of hold at $corner"
  }
  file rename -force $partial $path
  return $count
}

proc ::port_registers {} {
  set clocked [dict create]
  foreach inst [all_registers -clock [get_clocks clk] -cells -edge_triggered] {
    dict set clocked [sta::sta_to_db_inst $inst] 1
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in_|out_|apb_|test_si|test_so)} $name]} {
      continue
    }
    lappend found {*}[port_walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
  }

  # The APB paths and chain 0 also end on pclk registers, which keep to their own tree. A
  # register behind a clock gate stays on it, since a tap of its own would drop the gating:
  # u_capture.ram_wdata[32], a chain's first flop, lost its enable that way and the final
  # netlist no longer matched synthesis (trona_dpd_signoff_9).
  #
  # The registers are ordered by name. A handle's text is its address, which differs from run to
  # run, and ordered by it the groups took different names and creation order, so that the
  # legalizer placed them differently each time (trona_dpd_route_10 against trona_dpd_route_11,
  # the same commit and placement).
  set by_name [dict create]
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  set registers {}
  foreach name [lsort [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    if {[dict exists $clocked $inst] && ![clock_gated $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Mean register arrival at each corner, on parasitics already estimated
proc ::port_means {corners} {
  sta::worst_slack_cmd max
  set means {}
  foreach corner $corners {
    lappend means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

# Offset from the mean with the largest magnitude over the corners
proc ::port_offset {inst means} {
  set worst 0.0
  foreach {corner mean} $means {
    set offset [expr {[clock_arrival_ps [$inst getName]/CLK $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Tree taps off the partitions' branches, since a macro's or a partition's clock stays as it is
proc ::port_taps {root corner} {
  set block [ord::get_db_block]
  set branch_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      while {$net ne "NULL" && $net ne $root && [lsearch -exact $branch_nets $net] < 0} {
        lappend branch_nets $net
        set source [net_driver $net]
        if {$source eq "" || [$source findITerm A] eq "NULL"} {
          break
        }
        set net [[$source findITerm A] getNet]
      }
    }
  }
  set taps {}
  foreach tap [tree_taps $root $corner] {
    set name [[lindex $tap 0] getName]
    if {[lsearch -exact $branch_nets [lindex $tap 0]] < 0 && ![string match clkport_* $name] &&
        ![string match clknet_port_* $name]} {
      lappend taps $tap
    }
  }
  return $taps
}

# Lane beside a placement blockage (the keep-out) for a run along y from x0 to x1
proc ::blockage_lane {y x0 x1} {
  set block [ord::get_db_block]
  set margin [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$y < [$box yMin] || $y > [$box yMax] || max($x0, $x1) < [$box xMin] || min($x0, $x1) > [$box xMax]} {
      continue
    }
    set below [expr {[$box yMin] - $margin}]
    set above [expr {[$box yMax] + $margin}]
    set y [expr {$y - $below < $above - $y ? $below : $above}]
  }
  return $y
}

# Trunk of a port group from its driver at a tap to its leaf buffer
#
# The last trunk is taken down first, from the leaf buffer back to the driver. The trunk runs
# along the tap's row and then up or down to the group, beside the keep-out where it would
# cross it.
set ::port_trunk_count 0
proc ::port_trunk {group tap span master} {
  set driver [dict get $group driver]
  set leaf [dict get $group leaf]
  port_trunk_remove $group
  set driver_input [$driver findITerm A]
  lassign $tap tap_net arrival x0 y0
  $driver_input connect $tap_net
  $driver setLocation $x0 $y0
  set x1 [dict get $group x]
  set y1 [dict get $group y]
  set lane [blockage_lane $y0 $x0 $x1]
  # Trunks that an earlier stage built keep their names, so the count starts past them.
  set block [ord::get_db_block]
  while {[$block findNet clkport_[incr ::port_trunk_count]_net_1] ne "NULL"} {}
  clock_trunk $driver [$leaf findITerm A] [list $x0 $y0 $x0 $lane $x1 $lane $x1 $y1] $span $master \
    clkport_$::port_trunk_count
}

# Trunk of a group taken down, from its leaf buffer back to its driver, which is left unconnected
proc ::port_trunk_remove {group} {
  set driver [dict get $group driver]
  set net [[[dict get $group leaf] findITerm A] getNet]
  while {$net ne "NULL"} {
    set source [net_driver $net]
    if {$source eq "" || $source eq $driver} {
      odb::dbNet_destroy $net
      break
    }
    set next [[$source findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $source
    set net $next
  }
  set driver_input [$driver findITerm A]
  if {[$driver_input getNet] ne "NULL"} {
    $driver_input disconnect
  }
}

# Group undone: its registers back on the leaf nets they came from, its buffers and nets gone
proc ::port_ungroup {group} {
  set block [ord::get_db_block]
  port_trunk_remove $group
  foreach {inst net_name} [dict get $group origin] {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $net_name]
  }
  set leaf [dict get $group leaf]
  set leaf_net [[$leaf findITerm Y] getNet]
  if {$leaf_net ne "NULL"} {
    odb::dbNet_destroy $leaf_net
  }
  odb::dbInst_destroy $leaf
  odb::dbInst_destroy [dict get $group driver]
}

# Tap distance of a group in um
proc ::port_distance {group tap units} {
  lassign $tap net arrival x y
  return [expr {(abs($x - [dict get $group x]) + abs($y - [dict get $group y])) / double($units)}]
}

# Untried tap whose estimated arrival at the group lies nearest the mean: the tap's own
# arrival, the group's measured offset and the trunk estimate
proc ::port_pick {group taps mean units} {
  set best ""
  set best_score 1e30
  foreach tap $taps {
    if {[lsearch -exact [dict get $group tried] [lindex $tap 0]] >= 0} {
      continue
    }
    set estimate [expr {[lindex $tap 1] + [dict get $group offset] + $::trunk_ps_per_um * [port_distance $group $tap $units]}]
    set score [expr {abs($estimate - $mean)}]
    if {$score < $best_score} {
      set best $tap
      set best_score $score
    }
  }
  return $best
}

# Group of port registers on a leaf buffer of its own at their centre, with a driver for its
# trunk
proc ::port_group {index insts leaf_master driver_master} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $insts]}]
  set y [expr {$sum_y / [llength $insts]}]
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_port_$index]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_port_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  set origin {}
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    lappend origin $inst [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  set driver [odb::dbInst_create $block $driver_master clkdrv_port_$index]
  $driver setPlacementStatus PLACED
  return [dict create index $index driver $driver leaf $leaf x $x y $y insts $insts tried {} \
    offset 45.0 origin $origin]
}

# Delay from a group's tap to its registers beyond the trunk estimate, as measured
proc ::port_measured_offset {group corner units} {
  set sum 0.0
  foreach inst [dict get $group insts] {
    set sum [expr {$sum + [clock_arrival_ps [$inst getName]/CLK $corner]}]
  }
  set tap [dict get $group current]
  set measured [expr {$sum / [llength [dict get $group insts]]}]
  return [expr {$measured - [lindex $tap 1] - $::trunk_ps_per_um * [port_distance $group $tap $units]}]
}

# Tap choice by measurement
#
# A round gives the untried tap that its last measured delay from tap to registers points to
# to every group that has no tap yet or has a register more than the limit from the mean, and
# the design is measured by the procedure named. Groups within the limit keep their trunks.
# In the end the taps of the measured round whose worst port register lay nearest the mean
# stand. The state on entry counts as such a round, with the groups that it lacked undone; its
# worst register (entry_worst) is measured by the caller before the new groups take their
# registers off the tree, since a register on a leaf without a driver is clocked by nothing.
# Moving one group's trunk reroutes the others, so only a whole set of taps that was measured
# together is kept: each group's own best, put together after the last round, ended one pass
# 53.8 ps off where its first pass had ended 25.9 ps off (make_signoff_2).
proc ::port_group_worst {group means} {
  set worst 0.0
  foreach inst [dict get $group insts] {
    set worst [expr {max($worst, abs([port_offset $inst $means]))}]
  }
  return $worst
}

proc ::port_current_taps {groups} {
  return [lmap group $groups {expr {[dict exists $group current] ? [dict get $group current] : ""}}]
}

proc ::port_rounds {groups taps rounds limit entry_worst means measure span master units} {
  set corner [lindex $means 0]
  set best_worst [expr {abs($entry_worst)}]
  set best_taps [port_current_taps $groups]
  set best_round entry
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    set updated {}
    foreach group $groups {
      if {![dict exists $group current] || [port_group_worst $group $means] > $limit} {
        set tap [port_pick $group $taps [dict get $means $corner] $units]
        if {$tap ne ""} {
          port_trunk $group $tap $span $master
          dict lappend group tried [lindex $tap 0]
          dict set group current $tap
          incr moved
        }
      }
      lappend updated $group
    }
    set groups $updated
    if {!$moved} {
      break
    }
    set means [$measure]
    set updated {}
    foreach group $groups {
      if {[dict exists $group current]} {
        dict set group offset [port_measured_offset $group $corner $units]
      }
      lappend updated $group
    }
    set groups $updated
    set worst [expr {abs([lindex [port_worst $means] 1])}]
    utl::info FLW 714 [format "port_rounds: round %d, %d groups moved, worst port register %.1f ps from the mean" \
      $round $moved $worst]
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_taps [port_current_taps $groups]
      set best_round $round
    }
  }
  set changed 0
  set updated {}
  foreach group $groups tap $best_taps {
    if {$tap eq ""} {
      port_ungroup $group
      set changed 1
      continue
    }
    if {[dict get $group current] ne $tap} {
      port_trunk $group $tap $span $master
      dict set group current $tap
      set changed 1
    }
    lappend updated $group
  }
  set groups $updated
  if {$changed} {
    set means [$measure]
  }
  utl::info FLW 715 [format "port_rounds: taps of round %s kept, %.1f ps from the mean when measured, %.1f ps now" \
    $best_round $best_worst [expr {abs([lindex [port_worst $means] 1])}]]
  foreach group $groups {
    set tap [dict get $group current]
    utl::info FLW 713 [format "port_clocks: %d registers of %s from %s (%.1f ps), worst %.1f ps from the mean" \
      [llength [dict get $group insts]] [[dict get $group leaf] getName] [[lindex $tap 0] getName] \
      [lindex $tap 1] [port_group_worst $group $means]]
  }
  return $means
}

# Worst port register against the mean
proc ::port_worst {means} {
  set worst 0.0
  set worst_inst ""
  foreach inst [port_registers] {
    set offset [port_offset $inst $means]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_inst [$inst getName]
    }
  }
  return [list $worst_inst $worst]
}
