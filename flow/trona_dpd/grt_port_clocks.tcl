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
set means [port_measure_routed]
lassign [port_worst $means] worst_inst worst
utl::info FLW 731 [format "grt_port_clocks: worst port register %s %.1f ps from the mean on global routes" \
  $worst_inst $worst]

# Groups off the mean: those of the tree stage, and new ones for port registers on tree leaves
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
    set worst_now 0.0
    foreach inst $members {
      set worst_now [expr {max($worst_now, abs([port_offset $inst $means]))}]
    }
    set group [dict create index $index driver $driver leaf $leaf x $x y $y insts $members \
      tried [list $tap_net] current $tap best [list $worst_now $tap]]
    dict set group offset [port_measured_offset $group $corner $units]
  } else {
    set group [port_group $next_index $insts $leaf_master $driver_master]
    incr next_index
  }
  lappend groups $group
}
utl::info FLW 732 "grt_port_clocks: [llength $groups] groups more than $port_limit ps from the mean"

set taps [port_taps [[$block findBTerm clk] getNet] $corner]
set means [port_rounds $groups $taps $::env(PORT_CLOCK_ROUNDS) $means port_measure_routed $span \
  $driver_master $units]
lassign [port_worst $means] worst_inst worst
utl::info FLW 733 [format "grt_port_clocks: worst port register %s %.1f ps from the mean after %d groups moved" \
  $worst_inst $worst [llength $groups]]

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
set hold_file [open $::env(REPORTS_DIR)/5_1_grt_hold.csv w]
puts $hold_file "endpoint,slack_ps"
foreach path [find_timing_paths -path_delay min -scenes [lindex $::port_corners end] \
                -group_path_count 2000 -endpoint_path_count 1 -slack_max 50] {
  puts $hold_file "[get_full_name [$path pin]],[format %.2f [sta::time_sta_ui [$path slack]]]"
}
close $hold_file

source $::env(COMMON_FLOW)/grt_post.tcl
