# Hold ECO on the extracted final database of the top
#
# Repair at global route leaves hold TOP_GRT_HOLD_MARGIN over the limit, and extraction moves
# a few endpoints by more than that. Each endpoint still under HOLD_ECO_MARGIN at either
# corner gets buffers next to it. Every other cell stays where it is, and only the nets whose
# pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# The final report's own extraction, read and not redone here, since extract_parasitics
# rewrites every wire of the database and drops the router's patches. It is read before the
# SDC, because the port budgets count from the register nearest the mean clock arrival, which
# the SDC chooses when it is sourced: chosen without parasitics, it stood apart from the one that
# sign-off chooses on the same SPEF, and 46 input-port endpoints that this ECO passed missed
# hold at sign-off by up to 14.2 ps at FF (run trona_dpd_route_23). It is read again after the
# SDC, since a load that the SDC sets is timed wrongly until then.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(COMMON_FLOW)/eco_route.tcl
source $::env(COMMON_FLOW)/eco_place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HOLD_ECO_MARGIN)
set setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
set buffer_cell $::env(HOLD_ECO_BUFFER)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}
set ::env(REPORT_LABEL) "hold eco start"
source $::env(COMMON_FLOW)/report_corners.tcl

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

# Endpoints short of the margin
set endpoints {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [$path pin]]
  }
}
set endpoints [lsort -unique $endpoints]
set ports [lmap endpoint $endpoints {expr {[string first / $endpoint] < 0 ? $endpoint : [continue]}}]
if {[llength $ports]} {
  utl::error FLW 876 "hold_eco: output ports under $margin ps of hold, which take no buffer here: $ports"
}
utl::info FLW 870 "hold_eco: [llength $endpoints] endpoints under $margin ps of hold"

set figures_file $::env(REPORTS_DIR)/6_0_eco_figures.txt
if {![llength $endpoints]} {
  set figures [open $figures_file w]
  puts $figures "new_cells 0"
  puts $figures "nets_routed 0"
  puts $figures "router_violations 0"
  puts $figures "new"
  puts $figures "routed"
  close $figures
  exit
}

# Each net's pins, to find the nets whose pins the buffers change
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

if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set stretches [row_stretches $block]

# Buffers
#
# The new nets have no parasitics. Each gets the wire capacitance of its pins' bounding box,
# with a fifth more for detours, at the platform's 0.173 fF per um. A buffer goes in only
# while the endpoint keeps HOLD_ECO_SETUP_MARGIN of setup after the buffer's own delay, and
# eight at most go on one endpoint.
proc load_new_nets {} {
  global block pins_before dbu
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $pins_before [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
    set_load [format %.3f [expr {1.2 * 0.173 * $length}]] [get_nets [$net getName]]
  }
}

proc endpoint_driver {pin} {
  foreach other [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
}

set new_insts {}
set short {}
foreach endpoint $endpoints {
  set inst [[sta::sta_to_db_pin [get_pins $endpoint]] getInst]
  set location [lmap coordinate [$inst getLocation] {expr {double($coordinate) / $dbu}}]
  set slack [worst_slack $endpoint min]
  set count 0
  while {$slack < $margin && $count < 8} {
    if {[worst_slack $endpoint max] < $setup_margin + 45} {
      break
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $endpoint] -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    set buffer [endpoint_driver $endpoint]
    lappend new_insts $buffer
    lassign [$buffer getLocation] x y
    lassign [place_in_stretch $buffer $x $y $stretches] stretches distance
    load_new_nets
    incr count
    set slack [worst_slack $endpoint min]
  }
  if {$slack < $margin} {
    lappend short $endpoint
  }
  utl::info FLW 871 [format "hold_eco: %s, %d buffers, estimated hold %.1f ps, setup %.1f ps" $endpoint \
    $count $slack [worst_slack $endpoint max]]
}
if {[llength $short]} {
  utl::warn FLW 872 "hold_eco: [llength $short] endpoints stay under $margin ps: $short"
}

# Routing of the nets whose pins changed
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
utl::info FLW 873 "hold_eco: [llength $rerouted] wired nets changed pins"
lassign [finish_eco $block $wires_before $locked $new_insts $figures_file] violations routed
utl::info FLW 875 "hold_eco: [llength $new_insts] buffers, [llength $routed] nets routed, $violations violations"

# The database is written before any extraction, which would drop the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
