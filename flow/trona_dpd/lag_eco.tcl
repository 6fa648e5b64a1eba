# Partition lag on the extracted final database of the top
#
# Global route reads the top's register tree slower than extraction does, by 22.6 ps at SS in
# trona_dpd_route_15 and 32.3 ps in trona_dpd_route_16, and the partitions' trunks by less. So
# the partitions, balanced there, trail the top's registers by up to 30 ps once extracted.
# The lags that the final report's extraction gives at SS and FF (LAG_FILES, one line a corner
# from phase_clock_arrival.tcl, one corner a session) choose the delay stage that goes in ahead
# of the top's tree: one of the cells in LAG_ECO_CELLS, whichever leaves the largest lag at
# either corner nearest zero. Each cell is tried in place, and its effect is the move of the
# top's mean register arrival at each corner, since the stage also unloads the cell that it
# follows: timed by its own delay alone, one BUFx10 read as a stage of delay and made the lags
# 13 to 27 ps larger (trona_dpd_route_18). Every other cell stays where it is, and only the
# nets around the new stage are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAG_ECO_DB)
read_sdc $::env(LAG_ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LAG_ECO_SPEF)
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source $::env(COMMON_FLOW)/clock_procs.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
source $::env(COMMON_FLOW)/eco_route.tcl
source $::env(COMMON_FLOW)/eco_place.tcl

set block [ord::get_db_block]
set limit $::env(LAG_ECO_LIMIT)

# Lags by corner, SS first
set lags {}
foreach path $::env(LAG_FILES) {
  set channel [open $path]
  set line [string trim [read $channel]]
  close $channel
  if {![regexp {^(SS|FF) lags ([-+0-9. ]+) stage [0-9.]+$} $line -> process values]} {
    utl::error FLW 880 "lag_eco: $path: line not understood: $line"
  }
  lappend lags $values
}

# Largest lag at either corner once the top's registers move by moves (SS, FF)
proc worst_lag {lags moves} {
  set worst 0.0
  foreach values $lags move $moves {
    foreach lag $values {
      set worst [expr {max($worst, abs($lag - $move))}]
    }
  }
  return $worst
}

set now [worst_lag $lags {0 0}]
set lag_text [join [lmap values $lags {string cat "(" $values ")"}] " "]
set figures_file $::env(REPORTS_DIR)/6_0_eco_figures.txt
proc no_change {} {
  set figures [open $::figures_file w]
  puts $figures "new_cells 0"
  puts $figures "routed"
  close $figures
  exit
}
if {$now <= $limit} {
  utl::info FLW 881 "lag_eco: lags $lag_text ps at SS and FF, within $limit ps"
  no_change
}

# A probe stage ahead of the top's tree, timed with each candidate cell. Its output net gets
# the wire capacitance of its pins' bounding box, with a fifth more for detours, at the
# platform's 0.173 fF per um.
set clock_net [[$block findBTerm clk] getNet]
set heads [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "dpd_phase" ? [phase_head $inst $clock_net] : [continue]}
}]
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [net_wire $net]
}
global_route -start_incremental

# A stage on a clock net: the net's loads move to the stage's output
proc add_stage {master net} {
  global block
  set index 0
  while {[$block findInst clkdelay_eco_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkdelay_eco_$index]
  set delayed [odb::dbNet_create $block clknet_delay_eco_$index]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  return $buffer
}

# The stage goes behind the head of the top's tree, the cell on the clock port's net that
# feeds no partition, so that the clock port's net keeps its route to the partitions. Put on
# that net, one stage rerouted it and moved the partitions' arrival by 4.5 ps at SS, and the
# lags missed the prediction by as much.
set fed [lmap iterm [$clock_net getITerms] {
  expr {[lsearch -exact $heads [$iterm getInst]] < 0 ? [$iterm getInst] : [continue]}
}]
if {[llength $fed] != 1} {
  utl::error FLW 886 "lag_eco: [llength $fed] cells besides the partitions' trunks on the clock port's net"
}
set fed [lindex $fed 0]
set fed_net [[$fed findITerm Y] getNet]
lassign [$fed getLocation] fed_x fed_y
set base [lmap corner $::env(CORNERS) {mean_clock_arrival clk $corner}]
set probe [add_stage [[ord::get_db] findMaster [lindex $::env(LAG_ECO_CELLS) 0]] $fed_net]
$probe setLocation $fed_x $fed_y
set dbu [$block getDbUnitsPerMicron]
set probe_net [[$probe findITerm Y] getNet]
set box [$probe_net getTermBBox]
set length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
set_load [format %.3f [expr {1.2 * 0.173 * $length}]] [get_nets [$probe_net getName]]

set best ""
set best_worst $now
foreach name $::env(LAG_ECO_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 884 "lag_eco: no cell $name"
  }
  $probe swapMaster $master
  set stage [lmap corner $::env(CORNERS) before $base {expr {[mean_clock_arrival clk $corner] - $before}}]
  set worst [worst_lag $lags $stage]
  utl::info FLW 885 [format "lag_eco: %s moves the top's registers by %.1f and %.1f ps, %.1f ps at worst" \
    $name {*}$stage $worst]
  if {$worst < $best_worst} {
    set best $name
    set best_worst $worst
  }
}
utl::info FLW 881 [format "lag_eco: lags %s ps at SS and FF, %.1f ps at worst, %s leaves %.1f ps" \
  $lag_text $now [expr {$best eq "" ? "no stage" : $best}] $best_worst]
if {$best eq ""} {
  odb::dbInst_destroy $probe
  no_change
}

# The stage, placed in a free stretch next to the head of the top's tree
$probe swapMaster [[ord::get_db] findMaster $best]
set new_insts [list $probe]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set stretches [row_stretches $block]
foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
foreach inst $new_insts {
  lassign [place_in_stretch $inst $fed_x $fed_y $stretches] stretches distance
}
route_again $fed_net
lassign [finish_eco $block $wires_before $locked $new_insts $figures_file] violations routed
utl::info FLW 883 "lag_eco: $best ahead of the top's tree, [llength $routed] nets routed, $violations violations"

# The database is written before any extraction, which would drop the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
