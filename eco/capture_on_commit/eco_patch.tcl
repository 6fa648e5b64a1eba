# Functional ECO on the routed top: the patched cones of ECO_PLAN go into the database, every
# cell of the start stays where it is, and only the changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(COMMON_FLOW)/eco_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set corners $::env(CORNERS)
set margin $::env(ECO_HOLD_MARGIN)
source $::env(ECO_PLAN)

# The start's own extraction, read and not redone here, since extract_parasitics rewrites every
# wire of the database and drops the router's patches (trona_dpd_route_9).
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::env(REPORT_LABEL) "eco start"
source $::env(COMMON_FLOW)/report_corners.tcl

# Each net's wire and pins, to find the nets whose pins the edit changes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set wires_before [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [net_wire $net]
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set start_cells [llength [$block getInsts]]

if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Signals of the plan
#
# {pin INST PIN} is the net on a pin of the start, {port NAME} a port's net, {new NAME} a net
# that the plan adds and {const 0|1} a new tie cell.
set new_insts {}
set new_nets [dict create]
set tie_count 0

# The database keeps the brackets of instance names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc make_inst {master_name name} {
  global block db new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 830 "eco_patch: no cell $master_name for $name"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    utl::error FLW 831 "eco_patch: $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_insts $inst
  return $inst
}

proc signal {ref} {
  global block new_nets tie_count
  lassign $ref kind name pin
  switch $kind {
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 832 "eco_patch: $name of the released netlist is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 833 "eco_patch: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_open_[$inst getId]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 834 "eco_patch: no port $name"
      }
      return [$bterm getNet]
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    const {
      set tie [make_inst [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] eco_tie_$tie_count]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      incr tie_count
      [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      return $net
    }
  }
  utl::error FLW 835 "eco_patch: unknown signal $ref"
}

# Gates of the patched cones
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [make_inst $master $name]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [signal $ref]
  }
}

# New registers, as scan flops like every other register of the top. Clock, scan enable and
# scan input follow once they are placed.
set registers {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQN(x[0-9]+)_(.+)$} $master -> drive flavour]} {
    utl::error FLW 836 "eco_patch: $name is a $master, which has no scan twin"
  }
  set inst [make_inst SDFH${drive}_${flavour} $name]
  set peers {}
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "clock"} {
      set peers [lrange $ref 1 end]
    } else {
      [$inst findITerm $pin] connect [signal $ref]
    }
  }
  lappend registers [list $inst $peers]
}

# Changed roots move to the patched cones
set dropped {}
set endpoints {}
foreach rewire $eco_rewires {
  lassign $rewire kind name pin ref
  if {$kind ne "pin"} {
    utl::error FLW 837 "eco_patch: output port $name changed, which this stage does not handle"
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 838 "eco_patch: register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [signal $ref]
  if {$old ne "NULL"} {
    lappend dropped $old
  }
  lappend endpoints "[$inst getName]/$pin"
}
utl::info FLW 839 "eco_patch: [llength $eco_gates] gates, [llength $registers] registers, [llength $eco_rewires] pins moved"

# Gates that drive nothing now
#
# Walking back from the nets that lost a load, a gate whose outputs have no load left is
# removed, and so on up its inputs. Registers, macros and the partitions stay.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_state {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $dropped]} {
  set net [lindex $dropped 0]
  set dropped [lrange $dropped 1 end]
  if {[has_load $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isBlock] || ![string match CORE* [[$driver getMaster] getType]] || [is_state $driver] \
        || $driver in $new_insts} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dropped [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 840 "eco_patch: [llength $removed] gates removed: $removed"

# Placement
#
# Each new cell goes to the free stretch of a row nearest to the mean of the placed cells that
# it connects to, where no cell stands and no held wire runs on M1 or M2 over it, so that no
# other net has to be routed again to reach its pins. The fillers are put back afterwards.
source $::env(COMMON_FLOW)/eco_place.tcl

proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set stretches [row_stretches $block]
set moves {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[$inst isPlaced]} {
      continue
    }
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    lassign [place_in_stretch $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] $stretches] \
      stretches distance
    lappend moves $distance
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    utl::error FLW 841 "eco_patch: [$inst getName] connects to no placed cell"
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 854 [format "eco_patch: %d cells placed, %.1f um from their neighbours' mean at most" \
  [llength $moves] [expr {[tcl::mathfunc::max 0 {*}$moves] / double($dbu)}]]

# Clock, scan enable and chain of each new register, from the nearest register of the start
# on the same clock. The new register goes into that register's chain just ahead of it.
proc separation {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach entry $registers {
  lassign $entry inst peers
  set nearest ""
  foreach name $peers {
    set peer [$block findInst [db_name $name]]
    if {$peer eq "NULL" || [$peer findITerm SI] eq "NULL" || [[$peer findITerm SI] getNet] eq "NULL"} {
      continue
    }
    if {$nearest eq "" || [separation $inst $peer] < [separation $inst $nearest]} {
      set nearest $peer
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 842 "eco_patch: no scan register of the start shares the clock of [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend endpoints "[$inst getName]/D" "[$inst getName]/SI" "[$nearest getName]/SI"
  utl::info FLW 843 "eco_patch: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], in the chain ahead of [$nearest getName]"
}

# Hold at the moved and new endpoints
#
# The start's nets keep their extracted parasitics. The new nets have none, and an estimate
# without their wire read setup 300 ps too good: five buffers on u_core_regs.irq_status[1]
# left it at -109 ps after extraction (run trona_dpd_eco_11). Estimating every net from the
# placement instead put the start's own hold 84 ps off at u_core_regs.response_rdata[8], from
# its clock tree (run trona_dpd_eco_15). So each new net gets the wire capacitance of its pins'
# bounding box, with a fifth more for detours, at the platform's 0.173 fF per um. Buffers go
# at the endpoint, each placed in a free stretch next to it before it is judged, eight at
# most, and only while the endpoint keeps ECO_SETUP_MARGIN of setup after a buffer's 45 ps.
proc load_new_nets {} {
  global block pins_before
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $pins_before [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
    set_load [format %.3f [expr {1.2 * 0.173 * $length}]] [get_nets [$net getName]]
  }
}

proc worst_slack {pin kind} {
  set worst 1e6
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -to [get_pins $pin] \
                    -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

# The buffer that drives pin, which the last insert_buffer put there
proc hold_buffer {pin} {
  foreach other [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
}

load_new_nets
set setup_margin $::env(ECO_SETUP_MARGIN)
set endpoints [lsort -unique $endpoints]
foreach endpoint $endpoints {
  set inst [[sta::sta_to_db_pin [get_pins $endpoint]] getInst]
  set location [lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}]
  set slack [worst_slack $endpoint min]
  set count 0
  while {$slack < $margin} {
    if {$count == 8} {
      utl::error FLW 844 "eco_patch: $endpoint still at $slack ps after $count buffers"
    }
    if {[worst_slack $endpoint max] < $setup_margin + 45} {
      utl::warn FLW 855 [format "eco_patch: %s, a further hold buffer would leave less than %s ps of setup" \
        $endpoint $setup_margin]
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $endpoint] -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    set buffer [hold_buffer $endpoint]
    lappend new_insts $buffer
    lassign [$buffer getLocation] x y
    lassign [place_in_stretch $buffer $x $y $stretches] stretches distance
    load_new_nets
    incr count
    set slack [worst_slack $endpoint min]
  }
  utl::info FLW 845 [format "eco_patch: %s, %d hold buffers, estimated hold %.1f ps, setup %.1f ps" $endpoint \
    $count $slack [worst_slack $endpoint max]]
}
report_worst_slack -max
report_worst_slack -min

# Lengths of the top's chains after the new registers joined them
source $::env(PROJECT_ROOT)/scripts/chain_trace.tcl
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  lassign [chain_trace $block $chain] flops end
  utl::info FLW 851 "eco_patch: chain $chain has [llength $flops] flops, to $end"
}

# Routing of the nets whose pins changed
#
# Every other net keeps its wires. The checker's violations on the routed nets are repaired
# afterwards, in sessions of their own (eco_repair.tcl).
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    route_again $net
    lappend rerouted $name
  }
}
utl::info FLW 849 "eco_patch: [llength $rerouted] wired nets changed pins: $rerouted"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
lassign [route_changed $block $drc_report] violations routed

set routed [lsort -unique $routed]

# Every net that was not routed again has the wire of the start
set changed_wires {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $routed || ![dict exists $wires_before $name]} {
    continue
  }
  if {[dict get $wires_before $name] ne [net_wire $net]} {
    lappend changed_wires $name
  }
}
if {[llength $changed_wires]} {
  utl::error FLW 850 "eco_patch: [llength $changed_wires] nets not routed again changed their wires: [lrange $changed_wires 0 9]"
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Figures of the change
utl::info FLW 848 [format "eco_patch: cells %d -> %d, %d new, %d removed, %d nets routed" $start_cells \
  [llength [$block getInsts]] [llength $new_insts] [llength $removed] [llength $routed]]
set figures [open $::env(REPORTS_DIR)/6_0_eco_figures.txt w]
puts $figures "new_cells [llength $new_insts]"
puts $figures "removed_cells [llength $removed]"
puts $figures "nets_routed [llength $routed]"
puts $figures "router_violations $violations"
puts $figures "new [lsort [lmap inst $new_insts {$inst getName}]]"
puts $figures "removed [lsort $removed]"
puts $figures "routed [lsort $routed]"
close $figures

# The database is written before any extraction, which would drop the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
