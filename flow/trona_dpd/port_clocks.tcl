# trona_dpd port registers near the mean clock arrival
#
# The port budgets count from the mean register arrival, and a register on a port path may
# stand at most 5% of the period from it at every corner. The tree builder leaves the output
# registers at the east end of the spine well behind the mean, and a buffer fed straight from
# the nearest tree tap there still stood 65.7 ps late, since its long input wire hung on that
# tap (run trona_dpd_signoff_2). So the port registers that stand off by more than
# PORT_CLOCK_LIMIT ps at the slow or the fast corner are moved, one group for each leaf net, to
# a leaf buffer of their own (PORT_CLOCK_BUFFER) beside them, fed by a driver
# (PORT_CLOCK_DRIVER) beside a tree tap, with a repeater of the same kind every
# PORT_CLOCK_SPAN um along the way, since an unrepeated 200 um trunk alone took 130 ps. The
# taps are chosen here on placement estimates and again on global routes (grt_port_clocks.tcl),
# since the router detours some trunks round the keep-out.
set port_limit $::env(PORT_CLOCK_LIMIT)
set leaf_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set driver_master [[ord::get_db] findMaster $::env(PORT_CLOCK_DRIVER)]
set span [expr {$::env(PORT_CLOCK_SPAN) * $units}]
set ::port_corners [lrange $::env(CORNERS) 0 1]

proc ::port_measure_placed {} {
  detailed_placement
  estimate_parasitics -placement
  return [port_means $::port_corners]
}

estimate_parasitics -placement
set means [port_means $::port_corners]
set registers [port_registers]
set off_leaves [dict create]
foreach inst $registers {
  if {abs([port_offset $inst $means]) > $port_limit} {
    dict lappend off_leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
utl::info FLW 711 [format "port_clocks: %d port registers, %d leaf nets with registers more than %.0f ps from the mean (%s)" \
  [llength $registers] [dict size $off_leaves] $port_limit $means]

set taps [port_taps [[$block findBTerm clk] getNet] $corner]
lassign [port_worst $means] - entry_worst
set groups {}
set index 0
dict for {leaf insts} $off_leaves {
  lappend groups [port_group $index $insts $leaf_master $driver_master]
  incr index
}
set means [port_rounds $groups $taps $::env(PORT_CLOCK_ROUNDS) $port_limit $entry_worst $means port_measure_placed $span \
  $driver_master $units]
lassign [port_worst $means] worst_inst worst
utl::info FLW 712 [format "port_clocks: %d leaf groups moved, worst port register %s %.1f ps from the mean" \
  [llength $groups] $worst_inst $worst]
