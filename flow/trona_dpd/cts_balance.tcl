# trona_dpd partition clocks against the top's registers
#
# A partition's registers trail its clk pin by its own tree (PHASE_CLOCK_LATENCY, corner and
# ps pairs measured on the routed partition and written with its views). The partitions are
# fed straight from the clock port over repeated trunks. While their registers would still
# trail the top's at the first corner, delay buffers go in ahead of the top's register tree,
# and then ahead of each partition that leads.
set phase_latency [dict create {*}$::env(PHASE_CLOCK_LATENCY)]
set delay_cell $::env(CLOCK_DELAY_CELL)
set lag_tolerance 5.0
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]

set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_phase"} {
    lappend phases $inst
  }
}
if {[llength $phases] != 4} {
  utl::error FLW 701 "cts_balance: [llength $phases] dpd_phase instances, expected 4"
}

# Partition clock buffers on the port net
#
# The buffers move next to the clock port, and each drives a trunk to its partition's clk
# pin with a repeater every PHASE_CLOCK_SPAN um. Left to the repair of long clock wires, the
# branches were mostly wire, with up to 194 ps of slew at the partition pins at the slow
# corner, so they scaled with the corner unlike the top's register tree. The trunks leave the
# port westwards to the free column between the capture and staging macros, since the staging
# macro and the south-west partition close the way north, and run along the spine edge to the
# pin.
#
# The last repeater stands on the spine edge right below the pin. Global routing keeps clock
# nets on the clock layers only where they drive other clock buffers: a net into a register's
# or a partition's clock pin is routed as a signal. With the last repeater up to 74 um from the
# pin, the nets into u_phase1 and u_phase3 were detoured through the gaps beside the keep-out
# onto 148 and 200 um of wire, partly on M2 and M3, and their pins saw 204 and 162 ps of slew
# at SS against 86 and 69 ps at the other two. That wire delay does not scale with the corner
# as the top's tree does, and those two copies trailed 28 and 17 ps more at FF than at SS
# (run trona_dpd_route_21).
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [expr {[$port_box yMax] + 4000}]
set units [$block getDbUnitsPerMicron]
set capture_east 0
set staging_west ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match u_capture* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set capture_east [expr {max($capture_east, [$box xMax])}]
  } elseif {[string match u_staging* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set staging_west [$box xMin]
  }
}
if {$staging_west eq "" || $staging_west <= $capture_east} {
  utl::error FLW 709 "cts_balance: no column between the capture and staging macros"
}
set channel_x [expr {($capture_east + $staging_west) / 2}]
set span [expr {$::env(PHASE_CLOCK_SPAN) * $units}]
set repeater_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

set phase_buffers {}
foreach phase $phases {
  set pin [$phase findITerm clk]
  set driver [net_driver [$pin getNet]]
  set input [$driver findITerm A]
  $input disconnect
  $input connect $port_net
  set x [expr {$port_x + 2000 * [llength $phase_buffers]}]
  $driver setLocation $x $port_y
  lappend phase_buffers $driver
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr {round($pin_x)}]
  set pin_y [expr {round($pin_y)}]
  # The run along the spine keeps 1.5 um off the partition's edge, inside the spine's rows.
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set spine_y [expr {$pin_y < $die_middle ? $pin_y + 1500 : $pin_y - 1500}]
  set pin_buffer [insert_clock_buffer $pin $repeater_master clktrunk_[$phase getName]_pin \
    clktrunk_[$phase getName]_net_pin $pin_x $spine_y]
  set waypoints [list $x $port_y $channel_x $port_y $channel_x $spine_y $pin_x $spine_y]
  set repeaters [clock_trunk $driver [$pin_buffer findITerm A] $waypoints $span $repeater_master \
    clktrunk_[$phase getName]]
  utl::info FLW 706 "cts_balance: [$phase getName] clock trunk with $repeaters repeaters"
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets

proc ::phase_lag {phases latencies corner} {
  set latency [dict get $latencies $corner]
  estimate_parasitics -placement
  set leaves [mean_clock_arrival clk $corner]
  set worst -1e30
  foreach phase $phases {
    set arrival [clock_arrival_ps [$phase getName]/clk $corner]
    set worst [expr {max($worst, $arrival + $latency - $leaves)}]
  }
  return $worst
}

# Delay ahead of the register tree
set lag [phase_lag $phases $phase_latency $corner]
utl::info FLW 702 [format "cts_balance: partition registers %.1f ps behind the top's at %s before delay" \
  $lag $corner]
if {$lag > $lag_tolerance} {
  set delayed [odb::dbNet_create $block clknet_delayed]
  $delayed setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[lsearch -exact $phase_buffers [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set master [[ord::get_db] findMaster $delay_cell]
  set x [expr {$port_x - 4000}]
  set y $port_y
  set stages 0
  while {$lag > $lag_tolerance} {
    if {$stages == 24} {
      utl::error FLW 703 [format "cts_balance: still %.1f ps behind after %d delay stages" $lag $stages]
    }
    set buffer [odb::dbInst_create $block $master clkdelay_$stages]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$stages > 0} {
      set next [odb::dbNet_create $block clknet_delay_$stages]
      $next setSigType CLOCK
      set head [$block findInst clkdelay_[expr {$stages - 1}]]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $next
      [$buffer findITerm Y] connect $next
    } else {
      [$buffer findITerm Y] connect $delayed
    }
    [$buffer findITerm A] connect $port_net
    incr stages
    set lag [phase_lag $phases $phase_latency $corner]
  }
  utl::info FLW 704 [format "cts_balance: %d %s stages ahead of the register tree" $stages $delay_cell]
}
# Delay ahead of the partitions that lead
#
# The trunks differ in length by up to 190 um, so the partitions whose registers would lead
# the top's by more than the tolerance get delay stages next to the port.
set pad_tolerance 8.0
set pads 0
for {set round 0} {$round < 24} {incr round} {
  set latency [dict get $phase_latency $corner]
  estimate_parasitics -placement
  set leaves [mean_clock_arrival clk $corner]
  set added 0
  foreach phase $phases buffer $phase_buffers {
    set lag [expr {[clock_arrival_ps [$phase getName]/clk $corner] + $latency - $leaves}]
    if {$lag < -$pad_tolerance} {
      lassign [$buffer getLocation] x y
      insert_clock_buffer [$buffer findITerm A] [[ord::get_db] findMaster $delay_cell] clkpad_$pads \
        clknet_pad_$pads $x [expr {$y + 1000}]
      incr pads
      incr added
    }
  }
  if {!$added} {
    break
  }
}
detailed_placement
utl::info FLW 707 "cts_balance: $pads $delay_cell stages ahead of the leading partitions"
foreach phase $phases {
  utl::info FLW 708 [format "cts_balance: %s clk pin at %.1f ps at %s" [$phase getName] \
    [clock_arrival_ps [$phase getName]/clk $corner] $corner]
}
foreach scene $::env(CORNERS) {
  utl::info FLW 705 [format "cts_balance: partition registers %.1f ps behind the top's at %s" \
    [phase_lag $phases $phase_latency $scene] $scene]
}
source $::env(TOP_FLOW_DIR)/port_clocks.tcl
