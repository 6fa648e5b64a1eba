# trona_dpd port register clocks on global routes
#
# Every signal between the west and the east end of the spine passes the keep-out through
# the two 4.9 um gaps beside it, and global routing detours some of the port registers' clock
# trunks there onto M6 and M7 over the partitions, up to three and a half times their length.
# The tree stage's estimate can't see that, and extraction read those registers up to 61 ps
# later than the tree stage (run trona_dpd_route_6, within 12 ps of the global-route estimate).
# So the port register groups are measured again on the global routes, and every group with a
# register more than PORT_CLOCK_LIMIT ps from the mean, or a port register off by as much on
# the tree, moves to a new tap, with incremental global routing after each round. Hold is
# repaired afterwards on the routes that stay.
source $::env(COMMON_FLOW)/clock_procs.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_limit $::env(PORT_CLOCK_LIMIT)
set leaf_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set driver_master [[ord::get_db] findMaster $::env(PORT_CLOCK_DRIVER)]
set span [expr {$::env(PORT_CLOCK_SPAN) * $units}]
set ::port_corners [lrange $::env(CORNERS) 0 1]
set corner [lindex $::port_corners 0]

proc ::port_measure_routed {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set means [port_means $::port_corners]
  global_route -start_incremental
  return $means
}

global_route -start_incremental

# Slew and load on the global routes
estimate_parasitics -global_routing
repair_design_helper

# Partition clocks on global routes
#
# The partitions' trunks pass the keep-out through the same gaps. The tree stage put every
# partition's registers within 14.5 ps of the top's at the slow corner, and extraction read
# u_phase3's 63.9 ps behind (run trona_dpd_flat_4), which broke a boundary path out of it. So
# the lag of each partition's registers behind the top's is measured again here. While one
# trails by more than PHASE_LAG_LIMIT ps, a delay stage goes in ahead of everything but the
# partitions' trunks, so that the top's registers and macros keep their relation. A partition
# that leads by as much gets a pad ahead of its trunk.
set phase_latency [dict get [dict create {*}$::env(PHASE_CLOCK_LATENCY)] $corner]
set phase_limit $::env(PHASE_LAG_LIMIT)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set phases [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "dpd_phase" ? $inst : [continue]}}]
set phase_names [lmap phase $phases {$phase getName}]

set stages 0
set pads 0
for {set round 0} {$round < $::env(PHASE_LAG_ROUNDS)} {incr round} {
  port_measure_routed
  set lags [phase_lags $phase_names $phase_latency $corner]
  set named [lmap phase $phases lag $lags {format {%s %.1f} [$phase getName] $lag}]
  utl::info FLW 735 "grt_port_clocks: partition lags $named ps at $corner"
  set heads [lmap phase $phases {phase_head $phase $clock_net}]
  if {[tcl::mathfunc::max {*}$lags] > $phase_limit} {
    set buffer [odb::dbInst_create $block $delay_master clkdelay_grt_$stages]
    $buffer setLocation [expr {[$port_box xMin] - 6000 - 1000 * $stages}] [expr {[$port_box yMax] + 4000}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clknet_delay_grt_$stages]
    $delayed setSigType CLOCK
    foreach iterm [$clock_net getITerms] {
      if {[lsearch -exact $heads [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $delayed
    incr stages
    continue
  }
  set added 0
  foreach phase $phases head $heads lag $lags {
    if {$lag < -$phase_limit} {
      lassign [$head getLocation] x y
      insert_clock_buffer [$head findITerm A] $delay_master clkpad_grt_$pads clknet_pad_grt_$pads \
        $x [expr {$y + 1000}]
      incr pads
      incr added
    }
  }
  if {!$added} {
    break
  }
}
set means [port_measure_routed]
utl::info FLW 736 "grt_port_clocks: $stages delay stages ahead of the top's tree, $pads pads ahead of partitions"
foreach scene $::port_corners {
  set lags [phase_lags $phase_names [dict get [dict create {*}$::env(PHASE_CLOCK_LATENCY)] $scene] $scene]
  set named [lmap phase $phases lag $lags {format {%s %.1f} [$phase getName] $lag}]
  utl::info FLW 737 "grt_port_clocks: partition lags $named ps at $scene"
}
lassign [port_worst $means] worst_inst worst
utl::info FLW 731 [format "grt_port_clocks: worst port register %s %.1f ps from the mean on global routes" \
  $worst_inst $worst]

# Groups off the mean: those of the tree stage, and new ones for port registers on tree leaves
#
# Moving a group's trunk reroutes the others too, and in trona_dpd_route_9 a register that no
# group held ended 32.8 ps early. So the choice is made again, up to PORT_CLOCK_PASSES times,
# while any port register stands off by more than the limit. Each pass keeps the best set of
# taps that it measured, its entry state included (port_rounds), so a pass never ends worse
# than it began by more than the measurement after the set is rebuilt.
set taps [port_taps [[$block findBTerm clk] getNet] $corner]
for {set pass 0} {$pass < $::env(PORT_CLOCK_PASSES)} {incr pass} {
  if {$pass > 0 && abs($worst) <= $port_limit} {
    break
  }
  set groups {}
  set next_index 0
  set off_leaves [dict create]
  foreach inst [port_registers] {
    set leaf_net [[$inst findITerm CLK] getNet]
    if {[regexp {^clknet_port_([0-9]+)$} [$leaf_net getName] -> index]} {
      set next_index [expr {max($next_index, $index + 1)}]
    }
    if {abs([port_offset $inst $means]) > $port_limit} {
      dict lappend off_leaves [$leaf_net getName] $inst
    }
  }
  dict for {leaf_name insts} $off_leaves {
    if {[regexp {^clknet_port_([0-9]+)$} $leaf_name -> index]} {
      set leaf [$block findInst clkbuf_port_$index]
      set driver [$block findInst clkdrv_port_$index]
      lassign [$leaf getLocation] x y
      set tap_net [[$driver findITerm A] getNet]
      set tap [list $tap_net [clock_arrival_ps [$driver getName]/A $corner] {*}[$driver getLocation]]
      set members {}
      foreach iterm [[$block findNet $leaf_name] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend members [$iterm getInst]
        }
      }
      set group [dict create index $index driver $driver leaf $leaf x $x y $y insts $members \
        tried [list $tap_net] current $tap]
      dict set group offset [port_measured_offset $group $corner $units]
    } else {
      set group [port_group $next_index $insts $leaf_master $driver_master]
      incr next_index
    }
    lappend groups $group
  }
  utl::info FLW 732 "grt_port_clocks: [llength $groups] groups more than $port_limit ps from the mean"

  set means [port_rounds $groups $taps $::env(PORT_CLOCK_ROUNDS) $port_limit $worst $means port_measure_routed $span \
    $driver_master $units]
  lassign [port_worst $means] worst_inst worst
  utl::info FLW 733 [format "grt_port_clocks: worst port register %s %.1f ps from the mean after %d groups moved" \
    $worst_inst $worst [llength $groups]]
}

# Hold on the final trunks
#
# The trunks were rebuilt outside the estimator, whose list of nets to update then still
# names nets that are gone, and repair stops on it (EST-0104). A placement estimate clears the
# list before the global-route one.
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# Hold slack of the closest endpoints at the fast corner, for the shift to extraction
write_hold_table $::env(REPORTS_DIR)/5_1_grt_hold.csv [lindex $::port_corners end]

source $::env(COMMON_FLOW)/grt_post.tcl
