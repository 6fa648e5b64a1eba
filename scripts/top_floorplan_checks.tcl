# Floorplan, pin, keep-out and scan checks of trona_dpd, run by openroad
#
#   CHECK_STAGE=floorplan CHECK_DB=2_floorplan.odb CHECK_CONFIG=flow/trona_dpd/config.mk \
#     openroad -no_init -exit scripts/top_floorplan_checks.tcl
#   CHECK_STAGE=place CHECK_DB=3_place.odb CHECK_PHASE_DB=dpd_phase/3_place.odb CHECK_CONFIG=...

set die_ratio 2.0
set edge_tolerance 0.5
set channel_max 12.0
set keep_out_size 30.0
set keep_out_x 0.65
set keep_out_y 0.50
set keep_out_layers {M1 M2 M3 M4 M5 M6 M7}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_floor M8
set supply_top M9
set top_chains 8
set chain_limit 600
set chain_spread 0.10

source [file join [file dirname [info script]] check_result.tcl]

# Stage
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
result stage [expr {$stage in {floorplan place}}] "CHECK_STAGE {$stage}, floorplan or place"

# Flow settings, resolved by the flow's own makefile so that platform defaults count
set settings {}
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : ""}]
if {![file readable $config]} {
  result settings 0 "CHECK_CONFIG {$config} not readable"
} elseif {[catch {exec make -s --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=[file normalize $config] \
                    print-DIE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-TOP_SCAN_CHAINS} output]} {
  result settings 0 "the flow could not read $config: [lindex [split $output \n] 0]"
} else {
  foreach line [split $output \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  result settings [expr {[dict size $settings] == 4}] "[dict size $settings] of 4 settings read from $config"
}

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

# Database
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  result database 0 "CHECK_DB not set or not readable"
  finish "top floorplan checks"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  result database 0 "$::env(CHECK_DB): $message"
  finish "top floorplan checks"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
result database [expr {[$block getName] eq "trona_dpd"}] "[$block getName] from $::env(CHECK_DB)"
set tolerance [expr {round($edge_tolerance * $dbu)}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc matches {box x1 y1 x2 y2} {
  global tolerance
  expr {abs([$box xMin] - $x1) <= $tolerance && abs([$box xMax] - $x2) <= $tolerance
        && abs([$box yMin] - $y1) <= $tolerance && abs([$box yMax] - $y2) <= $tolerance}
}

# Die
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_setting [setting DIE_AREA]
set setting_ok [expr {[llength $die_setting] == 4 && [string is double -strict [lindex $die_setting 2]]
                      && abs([lindex $die_setting 2] - [lindex $die_setting 0] - $die_width) < 0.001
                      && abs([lindex $die_setting 3] - [lindex $die_setting 1] - $die_height) < 0.001}]
result die [expr {$setting_ok && abs($die_width - $die_ratio * $die_height) <= 0.001 * $die_width}] \
  "[format %.3f $die_width] x [format %.3f $die_height] um, DIE_AREA {$die_setting}, wanted $die_ratio:1 east-west"

# Partitions
set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_phase"} {
    lappend phases $inst
  }
}
set names [lsort [lmap inst $phases {$inst getName}]]
set faults {}
if {$names ne {u_phase0 u_phase1 u_phase2 u_phase3}} {
  lappend faults "instances {$names}"
}
set columns [lsort -integer -unique [lmap inst $phases {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $phases {[$inst getBBox] yMin}]]
if {[llength $columns] != 2 || [llength $rows] != 2 || [llength $phases] != 4} {
  lappend faults "columns at {[lmap x $columns {microns $x}]}, rows at {[lmap y $rows {microns $y}]}"
} else {
  set east_edge [tcl::mathfunc::max {*}[lmap inst $phases {[$inst getBBox] xMax}]]
  if {[$die xMax] - $east_edge > $tolerance} {
    lappend faults "east column ends [microns [expr {[$die xMax] - $east_edge}]] um short of the east edge"
  }
  set places {}
  foreach inst $phases {
    dict incr places "[[$inst getBBox] xMin] [[$inst getBBox] yMin]"
  }
  if {[dict size $places] != 4} {
    lappend faults "[dict size $places] distinct places for 4 partitions"
  }
  set upper_y [lindex $rows 1]
  foreach inst $phases {
    set box [$inst getBBox]
    set upper [expr {[$box yMin] == $upper_y}]
    set wanted [expr {$upper ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "[$inst getName] [$inst getOrient], not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "[$inst getName] not fixed"
    }

    # Pin edge faces the spine: south edge for the top row, north edge for the bottom row
    set facing [expr {$upper ? [$box yMin] : [$box yMax]}]
    set signal_pins 0
    set away 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      set pin [$iterm getBBox]
      if {abs([$pin yMin] - $facing) > $tolerance && abs([$pin yMax] - $facing) > $tolerance} {
        incr away
      }
    }
    if {!$signal_pins || $away} {
      lappend faults "[$inst getName] has $away of $signal_pins pins off the edge facing the spine"
    }
  }
}
result partitions [expr {![llength $faults]}] "[llength $phases] partitions, faults: $faults"

# Column channel
# Both columns must be straight, so that the channel is one plain strip without macros.
set faults {}
if {[llength $phases] == 4 && [llength $columns] == 2} {
  set west_column {}
  foreach inst $phases {
    if {[[$inst getBBox] xMin] == [lindex $columns 0]} {
      lappend west_column [[$inst getBBox] xMax]
    }
  }
  set channel_x1 [tcl::mathfunc::max {*}$west_column]
  set channel_x2 [lindex $columns 1]
  set channel [expr {($channel_x2 - $channel_x1) / $dbu}]
  if {[llength [lsort -unique $west_column]] != 1} {
    lappend faults "west column edges at {[lmap x $west_column {microns $x}]}"
  }
  if {$channel <= 0 || $channel > $channel_max} {
    lappend faults "width [format %.3f $channel] um"
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}
        || ![overlaps [$inst getBBox] $channel_x1 [$die yMin] $channel_x2 [$die yMax]]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend faults "[$inst getName] in the channel"
    } else {
      incr cells
    }
  }
  result channel [expr {![llength $faults]}] \
    [format "x = %s to %s um (%.3f um, at most %.0f), %d standard cells in it, faults: %s" \
       [microns $channel_x1] [microns $channel_x2] $channel $channel_max $cells $faults]
} else {
  result channel 0 "no two partition columns to measure"
}

# Thermal keep-out
set half [expr {$keep_out_size / 2 * $dbu}]
set centre_x [expr {[$die xMin] + $keep_out_x * [$die dx]}]
set centre_y [expr {[$die yMin] + $keep_out_y * [$die dy]}]
set x1 [expr {round($centre_x - $half)}]
set y1 [expr {round($centre_y - $half)}]
set x2 [expr {round($centre_x + $half)}]
set y2 [expr {round($centre_y + $half)}]
set keep_out "([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2])"

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [matches [$blockage getBBox] $x1 $y1 $x2 $y2]} {
    set blocked 1
  }
}
set missing $keep_out_layers
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [matches $box $x1 $y1 $x2 $y2]} {
    set missing [lsearch -all -inline -not -exact $missing [[$box getTechLayer] getName]]
  }
}
result keep_out_blockage [expr {$blocked && ![llength $missing]}] \
  "$keep_out, placement blockage [expr {$blocked ? "found" : "missing"}], routing obstruction missing on {$missing}, within $edge_tolerance um"

set placed 0
set inside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  incr placed
  if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    lappend inside [$inst getName]
  }
}
result keep_out_cells [expr {$placed > 0 && ![llength $inside]}] \
  "[llength $inside] of $placed placed instances inside: [lrange $inside 0 4]"

# Shapes of a via count on its lower layer.
proc box_level {box} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [[$via getBottomLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

# Routed shapes of a net as {level xMin yMin xMax yMax}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      lappend shapes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set routed 0
set wired_inside {}
set wire_levels {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    foreach shape [wire_shapes $wire] {
      lassign $shape level xmin ymin xmax ymax
      dict set wire_levels $level 1
      if {$xmin < $x2 && $xmax > $x1 && $ymin < $y2 && $ymax > $y1} {
        lappend wired_inside [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $x1 $y1 $x2 $y2]} {
        lappend wired_inside [$net getName]
      }
    }
  }
}
result keep_out_signal_wires [expr {![llength $wired_inside]}] \
  "[llength [lsort -unique $wired_inside]] of $routed routed signal nets inside: [lrange [lsort -unique $wired_inside] 0 4]"

set floor_level [[$tech findLayer $grid_floor] getRoutingLevel]
set grid_inside {}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set level [box_level $box]
      dict set supply_layers $level 1
      if {$level < $floor_level && [overlaps $box $x1 $y1 $x2 $y2]} {
        lappend grid_inside "[$net getName] [[$tech findRoutingLayer $level] getName]"
      }
    }
  }
}
result keep_out_grid [expr {[dict size $supply_layers] > 0 && ![llength $grid_inside]}] \
  "[llength $grid_inside] supply shapes below $grid_floor inside: [lrange [lsort -unique $grid_inside] 0 4]"

# Top pins
set sides {}
set faults {}
set signal_pins 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  switch -regexp -- $name {
    {^in_}                                       { set wanted west }
    {^out_}                                      { set wanted east }
    {^(apb_|test_)|^(clk|rst_n|pclk|presetn)$}   { set wanted south }
    default                                      { set wanted "no edge" }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend faults "$name unplaced"
    continue
  }
  foreach box $boxes {
    dict set pin_layers [[$box getTechLayer] getName] 1
    set side "no edge"
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    }
    if {$side ne $wanted} {
      lappend faults "$name $side, not $wanted"
    }
  }
  dict incr sides $wanted
}
result pin_sides [expr {$signal_pins > 0 && ![llength $faults]}] \
  "$signal_pins signal pins ($sides), [llength $faults] faults: [lrange $faults 0 4]"

# Capture macros
set captures {}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  lappend captures [$inst getName]
  if {![string match u_capture* [$inst getName]]} {
    lappend faults "[$inst getName] is not a capture macro"
  }
  if {[$inst getOrient] ne "MY"} {
    lappend faults "[$inst getName] [$inst getOrient], not MY"
  }
  set east [[$inst getBBox] xMax]
  set away 0
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    if {$east - [[$iterm getBBox] xMax] > $tolerance} {
      incr away
    }
  }
  if {!$signal_pins || $away} {
    lappend faults "[$inst getName] has $away of $signal_pins pins off its east edge"
  }
}
result capture_macros [expr {[llength $captures] == 2 && ![llength $faults]}] \
  "[llength $captures] capture macros {$captures}, faults: $faults"

# Routing layers
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set wrong_layers {}
foreach layer [dict keys $pin_layers] {
  if {$layer ni $signal_layers} {
    lappend wrong_layers $layer
  }
}
foreach level [dict keys $wire_levels] {
  set layer [[$tech findRoutingLayer $level] getName]
  if {$layer ni $signal_layers} {
    lappend wrong_layers $layer
  }
}
result routing_layers [expr {$low in $signal_layers && $high eq [lindex $signal_layers end] && ![llength $wrong_layers]}] \
  "MIN_ROUTING_LAYER {$low}, MAX_ROUTING_LAYER {$high}, pins on {[lsort [dict keys $pin_layers]]}, outside $signal_layers: {[lsort -unique $wrong_layers]}"

set top_level [[$tech findLayer $supply_top] getRoutingLevel]
set supply_levels [lsort -integer [dict keys $supply_layers]]
result supply_layers [expr {[llength $supply_levels] && [lindex $supply_levels end] == $top_level}] \
  "supply shapes on levels {$supply_levels}, top level wanted $top_level ($supply_top)"

# Scan chains
source [file join [file dirname [info script]] chain_trace.tcl]
set chain_setting [setting TOP_SCAN_CHAINS]
set ports [chain_ports $block]
set phase_chains [expr {($ports - $top_chains) / 4}]
result scan_setting [expr {$chain_setting eq $top_chains && $ports == $top_chains + 4 * $phase_chains && $phase_chains > 0}] \
  "TOP_SCAN_CHAINS {$chain_setting}, wanted $top_chains, $ports test_si ports for $top_chains top and 4 x $phase_chains partition chains"

if {$stage ne "place"} {
  puts "NOTE scan_chains: not run at stage $stage, the chains are stitched after global placement"
} else {
  set phase_path [expr {[info exists ::env(CHECK_PHASE_DB)] ? $::env(CHECK_PHASE_DB) : ""}]
  set chains [chain_check $block -own $top_chains -limit $chain_limit -spread $chain_spread \
                -partitions {u_phase0 u_phase1 u_phase2 u_phase3} -phase_block [chain_read_block $phase_path]]
  result scan_chains [expr {![llength [dict get $chains faults]]}] \
    "top chains {[dict get $chains lengths]}, partition chains {[dict get $chains phase_lengths]} from {$phase_path}, faults: [dict get $chains faults]"
}

finish "top floorplan checks"