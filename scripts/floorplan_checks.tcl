# Floorplan and scan checks on a placed partition, run by openroad
#
#   CHECK_DB=placed.odb (or CHECK_DEF=case.def) CHECK_CONFIG="flow/dpd_phase/*.mk" openroad -exit scripts/floorplan_checks.tcl

set utilization_target 53.0
set utilization_floor 45.0
set pin_edge_keep_out 36.0
set top_signal_layer 5
set chain_limit 600
set chain_spread 0.10
set pin_layers {M4 M5}

# Design
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  puts "ERROR: set CHECK_DB or CHECK_DEF"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {$utilization <= $utilization_target && $utilization >= $utilization_floor}] \
  [format "%.1f%% (cells and macros %.0f um2 over core %.0f um2), allowed %.0f to %.0f%%" \
     $utilization $cell_area $core_area $utilization_floor $utilization_target]

# Pin sides
set die [$block getDieArea]
set off_edge {}
set in_keep_out {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend off_edge [$bterm getName]
    continue
  }
  foreach box $boxes {
    if {[$box yMin] != [$die yMin]} {
      lappend off_edge [$bterm getName]
    }
    if {[$box xMin] < [$die xMin] + $pin_edge_keep_out * $dbu} {
      lappend in_keep_out [$bterm getName]
    }
    if {[[$box getTechLayer] getName] ni $pin_layers} {
      lappend wrong_layer [$bterm getName]
    }
  }
}
result pin_side [expr {$signal_pins > 0 && ![llength $off_edge]}] \
  "$signal_pins signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"
result pin_keep_out [expr {![llength $in_keep_out]}] \
  "[llength $in_keep_out] pins in the first $pin_edge_keep_out um of the edge [lrange $in_keep_out 0 4]"
result pin_layer [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] pins off $pin_layers [lrange $wrong_layer 0 4]"

# Macro orientation and row
set macros 0
set misplaced {}
set row_height [expr {[[lindex [$block getRows] 0] getSite] ne "" ? [[[lindex [$block getRows] 0] getSite] getHeight] : 0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[string match *gain* $name]} {
    set expected MY
  } elseif {[string match *cross* $name]} {
    set expected R0
  } else {
    lappend misplaced "$name (neither gain nor cross)"
    continue
  }
  if {$orient ne $expected} {
    lappend misplaced "$name $orient, not $expected"
  }
  set top_gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
  if {$top_gap < 0 || $top_gap > 2 * $row_height} {
    lappend misplaced [format "%s %.2f um below the far edge" $name [expr {$top_gap / $dbu}]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend misplaced "$name not fixed"
  }
}
result macros [expr {$macros == 6 && ![llength $misplaced]}] "$macros table macros, faults: $misplaced"

# Routing layers
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
set configured {}
if {[info exists ::env(CHECK_CONFIG)]} {
  foreach file [glob -nocomplain {*}$::env(CHECK_CONFIG)] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> layer]} {
        lappend configured $layer
      }
    }
    close $handle
  }
}
if {[info exists ::env(CHECK_CONFIG)]} {
  result routing_layers [expr {$configured eq "M$top_signal_layer" && ![llength $high]}] \
    "MAX_ROUTING_LAYER {$configured}, [llength $high] supply shapes above M$top_signal_layer"
} else {
  result routing_layers [expr {![llength $high]}] "[llength $high] supply shapes above M$top_signal_layer"
}

# Scan chains
#
# Each chain is traced from test_si[n] through buffers and inverters to exactly one SI pin or
# test_so port, and on through that flop's QN. The AND that holds test_so low outside scan
# mode counts as a buffer when its other input is test_mode.
proc source_port {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set upstream NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set upstream [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $upstream
  }
  return ""
}

proc is_mode_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [source_port [$iterm getNet]] eq "test_mode"} {
      return 1
    }
  }
  return 0
}

proc next_stops {net} {
  set stops {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $visited [$current getId]]} {
      continue
    }
    dict set visited [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match test_so* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] || [is_mode_gate $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

set lengths {}
set chain_faults {}
set stitched {}
for {set chain 0} {[$block findBTerm "test_si\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "test_si\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    if {$net eq "NULL"} {
      set end "an open net"
      break
    }
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set end "[llength $stops] loads after $length flops ([join [lmap stop $stops {expr {[lindex $stop 0] eq "flop" ? [[lindex $stop 1] getName] : [lindex $stop 1]}}] {, }])"
      break
    }
    lassign [lindex $stops 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $stitched [$target getName]]} {
      set end "a loop at [$target getName]"
      break
    }
    dict set stitched [$target getName] $chain
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "test_so\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
} else {
  set longest 0
  set shortest 0
}
set ok [expr {[llength $lengths] > 0 && ![llength $chain_faults] && $longest <= $chain_limit
              && $longest - $shortest <= $chain_spread * $longest && [dict size $stitched] == $scan_flops}]
result scan_chains $ok "[llength $lengths] chains of {$lengths} flops, [dict size $stitched] of $scan_flops scan flops on them, faults: $chain_faults"

if {$failures} {
  puts "floorplan checks: $failures failed"
  exit 1
}
puts "floorplan checks: all passed"
exit 0
