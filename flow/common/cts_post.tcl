# After the tree: macro clocks on the register tree, port budgets from the tree, repair

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(COMMON_FLOW)/clock_procs.tcl

# Level's own mending of the built tree, ahead of every choice that reads its arrivals
if {[info exists ::env(CTS_PREPARE_TCL)]} {
  source $::env(CTS_PREPARE_TCL)
}

# Macro clocks on the register tree
#
# Each macro gets a buffer of its own, fed from the tap whose arrival lies closest to
# MACRO_CLOCK_LEAD ahead of the mean register arrival. The buffer keeps the macro's clock
# load off the tree. An earlier macro clock gives the macro inputs that much hold, at the cost
# of setup into the macros. The tap is chosen again once the buffer's own delay is measured.
set clock clk
set leaves [mean_clock_arrival $clock $corner]
set target [expr {$leaves - $::env(MACRO_CLOCK_LEAD)}]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set units [$block getDbUnitsPerMicron]
utl::info FLW 512 [format "cts_post: mean register arrival %.1f ps at %s" $leaves $corner]

proc ::pick_tap {taps x y target delay units} {
  set best ""
  set best_score 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
    set score [expr {abs($arrival + $delay - $target) + 0.25 * $distance}]
    if {$score < $best_score} {
      set best $tap
      set best_score $score
    }
  }
  return $best
}

set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name [list $pin_name $net_name]
}
set taps [dict create]
set placed [dict create]
set index 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 513 "cts_post: clock net $net_name of $inst_name is gone"
  }
  if {![dict exists $taps $net_name]} {
    dict set taps $net_name [tree_taps $root $corner]
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set tap [pick_tap [dict get $taps $net_name] $x $y $target 15.0 $units]
  if {$tap eq ""} {
    utl::error FLW 514 "cts_post: no tree tap below $net_name for $inst_name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  dict set placed $inst_name [list clkbuf_macro_$index $x $y $tap [lindex $pins 0 0]]
  incr index
}

proc ::macro_arrival {inst_name pin_name corner} {
  return [clock_arrival_ps $inst_name/$pin_name $corner]
}

# Second choice with the measured buffer delay
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst_name entry} $placed {
  lassign $entry buffer x y tap pin_name
  set delay [expr {[macro_arrival $inst_name $pin_name $corner] - [lindex $tap 1]}]
  set better [pick_tap [dict get $taps [lindex [dict get $macros $inst_name] 0 1]] $x $y $target $delay $units]
  if {[lindex $better 0] ne [lindex $tap 0]} {
    set input [[$block findInst $buffer] findITerm A]
    $input disconnect
    $input connect [lindex $better 0]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst_name entry} $placed {
  lassign $entry buffer x y tap pin_name
  utl::info FLW 515 [format "cts_post: %s from %s, %.1f ps ahead of the registers" $inst_name \
    [[[[$block findInst $buffer] findITerm A] getNet] getName] \
    [expr {$leaves - [macro_arrival $inst_name $pin_name $corner]}]]
}

# Level's own balancing of the macro clocks, such as delay ahead of the register tree
if {[info exists ::env(CTS_BALANCE_TCL)]} {
  source $::env(CTS_BALANCE_TCL)
}

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Setup and hold repair
set ::env(REPORT_LABEL) "cts before repair"
source $::env(COMMON_FLOW)/report_corners.tcl
set before [llength [$block getInsts]]
repair_timing_helper
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 517 "cts_post: [expr {[llength [$block getInsts]] - $before}] cells added, $hold_buffers hold buffers"

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
set ::env(REPORT_LABEL) cts
source $::env(COMMON_FLOW)/report_corners.tcl
