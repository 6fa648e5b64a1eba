# Checks of a final database against the floorplan, read path, scan and clock targets, run by openroad
#
#   CHECK_DB=6_final.odb CHECK_SDC=6_final.sdc openroad -no_init -exit scripts/final_checks.tcl
#   CHECK_DB=... CHECK_SDC=... CHECK_PHASE_DB=dpd_phase/6_final.odb CHECK_LIBS=views/dpd_phase_slow.lib

set utilization_target 53.0
set utilization_tolerance 0.5
set slvt_limit 28.0
set read_depth_limit 8
set chain_limit 600
set chain_spread 0.10
set top_chain_limit 40
set top_chains 8
set partitions {u_phase0 u_phase1 u_phase2 u_phase3}
set keep_out_size 30.0
set keep_out_x 0.65
set keep_out_y 0.50
set grid_floor M8
set pin_edge_keep_out 36.0
set edge_tolerance 0.5
set hold_buffer_limit 2000

source [file join [file dirname [info script]] check_result.tcl]

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Database and Liberty
#
# Liberty comes before the database, so that every instance links. The slow corner of the kit
# is read for every threshold, with each kit macro's own view, and CHECK_LIBS adds the rest
# (the partition's timing view at the top).
set db_path [env_value CHECK_DB]
if {![file readable $db_path]} {
  result database 0 "CHECK_DB {$db_path} not set or not readable"
  finish "final checks"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach pattern [env_value CHECK_LIBS] {
  set found [glob -nocomplain $pattern]
  if {![llength $found]} {
    result database 0 "CHECK_LIBS names $pattern, which is not there"
    finish "final checks"
  }
  lappend libraries {*}$found
}
suppress_message STA 1212
suppress_message ORD 2056
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $db_path} message]} {
  result database 0 "$db_path: $message"
  finish "final checks"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [env_value CHECK_LEVEL]
if {$level eq ""} {
  set level [$block getName]
}
result database [expr {$level in {dpd_phase trona_dpd} && $level eq [$block getName]}] \
  "[$block getName] from $db_path, level {$level}, [llength $libraries] Liberty files"
if {$level ni {dpd_phase trona_dpd} || $level ne [$block getName]} {
  finish "final checks"
}
set top [expr {$level eq "trona_dpd"}]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {round($edge_tolerance * $dbu)}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc is_sram {master} {
  return [regexp {^fake(ram|regfile)_} [$master getName]]
}

# Routing
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set routed [expr {$signal_nets > 0 && ![llength $unrouted]}]
result routed $routed "[llength $unrouted] of $signal_nets signal nets without wires: [lrange $unrouted 0 4]"

# Utilization
# Cells, taps and macros count over the core, fill and decap (class CORE SPACER) do not.
if {!$top} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    }
  }
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set utilization [expr {100.0 * $area / $core_area}]
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% (cells, taps and macros %.0f um2 over core %.0f um2), target %.1f%% within %.1f points" \
       $utilization $area $core_area $utilization_target $utilization_tolerance]
}

# Threshold mix of the logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result slvt [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt $cells $share $slvt_limit]

# Hold buffers at the top, from repair (hold*) and from the hold ECO (eco_hold*)
if {$top} {
  set limit [expr {[env_value CHECK_HOLD_BUFFER_LIMIT] ne "" ? [env_value CHECK_HOLD_BUFFER_LIMIT] : $hold_buffer_limit}]
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(eco_)?hold[0-9_]} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      incr hold_buffers
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    }
  }
  result hold_buffers [expr {$hold_buffers <= $limit}] \
    [format "%d hold buffers (%.1f um2), at most %d" $hold_buffers $hold_area $limit]
}

# Read data depth
#
# Every cell between a macro's read data pin and the first flop or latch counts as one gate,
# buffers, inverters and test muxes included, over the worst branch. A branch that reaches a
# port or another macro before any flop is a fault.
proc stops_path {master} {
  return [expr {[$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [$master getName]]}]
}

# {depth cells end escapes}: the worst branch's gate count, its cells and flop pin, and the
# places reached without a flop
set ::depths {}
proc read_depth {net} {
  set id [$net getId]
  if {[dict exists $::depths $id]} {
    return [dict get $::depths $id]
  }
  dict set ::depths $id [list 0 {} "" [list "a loop at [$net getName]"]]
  set depth 0
  set cells {}
  set end ""
  set escapes {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend escapes "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend escapes [$iterm getName]
      continue
    }
    if {[stops_path $master]} {
      if {$end eq ""} {
        set end [$iterm getName]
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      lassign [read_depth [$out getNet]] branch_depth branch_cells branch_end branch_escapes
      lappend escapes {*}$branch_escapes
      if {$branch_depth + 1 > $depth} {
        set depth [expr {$branch_depth + 1}]
        set cells [linsert $branch_cells 0 [$inst getName]]
        set end $branch_end
      }
    }
  }
  set found [list $depth $cells $end [lrange [lsort -unique $escapes] 0 4]]
  dict set ::depths $id $found
  return $found
}

set depth_faults {}
set macro_depths {}
set worst_depth 0
set worst_path ""
foreach inst [$block getInsts] {
  if {![is_sram [$inst getMaster]]} {
    continue
  }
  set worst {-1}
  foreach iterm [$inst getITerms] {
    if {![regexp {^(rdata_out|rd_out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set found [read_depth [$iterm getNet]]
    foreach escape [lindex $found 3] {
      lappend depth_faults "[$iterm getName] reaches $escape before a flop"
    }
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst [concat $found [list [[$iterm getMTerm] getName]]]
    }
  }
  if {[lindex $worst 0] < 0} {
    lappend depth_faults "[$inst getName] has no read data pin connected"
    continue
  }
  lassign $worst depth cells end escapes pin
  if {$depth > $worst_depth || $worst_path eq ""} {
    set worst_depth $depth
    set worst_path [join [concat [list [$inst getName]/$pin] $cells [list $end]] { > }]
  }
  lappend macro_depths "[$inst getName] $depth"
  if {$depth > $read_depth_limit} {
    lappend depth_faults "[$inst getName]/$pin $depth gates ([join [concat $cells [list $end]] { > }])"
  }
}
result read_depth [expr {[llength $macro_depths] > 0 && ![llength $depth_faults]}] \
  "worst $worst_depth gates, at most $read_depth_limit ($worst_path), per macro {[join $macro_depths {, }]}, faults: [lrange $depth_faults 0 4]"

# Scan chains
source [file join [file dirname [info script]] chain_trace.tcl]
if {$top} {
  set phase_path [env_value CHECK_PHASE_DB]
  set chains [chain_check $block -own $top_chains -limit $chain_limit -spread $chain_spread -clocks 1 \
                -partitions $partitions -phase_block [chain_read_block $phase_path]]
  result scan_chains [expr {![llength [dict get $chains faults]]}] \
    "top chains {[dict get $chains lengths]}, partition chains {[dict get $chains phase_lengths]} from {$phase_path}, spread [dict get $chains spread]%, faults: [lrange [dict get $chains faults] 0 5]"
  result chain_count [expr {[dict get $chains ports] <= $top_chain_limit}] \
    "[dict get $chains ports] chains, at most $top_chain_limit"
} else {
  set chains [chain_check $block -limit $chain_limit -spread $chain_spread -clocks 1]
  result scan_chains [expr {![llength [dict get $chains faults]]}] \
    "[dict get $chains ports] chains of {[dict get $chains lengths]} flops, [dict get $chains on_chains] of [dict get $chains scan_flops] scan flops on them, spread [dict get $chains spread]%, faults: [lrange [dict get $chains faults] 0 5]"
}
result lockup_latches [expr {![llength [dict get $chains clock_faults]]}] \
  "[dict get $chains changes] clock changes along the chains, faults: [lrange [dict get $chains clock_faults] 0 4]"

# Pins
#
# Each rule is a name pattern, the die edge and the layers. The partition's pins all face the
# spine, clear of the stretch in front of the keep-out.
if {$top} {
  set pin_rules {
    {^in_}                                     west  {M6}
    {^out_}                                    east  {M4 M6}
    {^(apb_|test_)|^(clk|rst_n|pclk|presetn)$} south {M5 M7}
  }
} else {
  set pin_rules {{.} south {M5}}
}
set pin_faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side layers} $pin_rules {
    if {[regexp $pattern $name]} {
      set wanted [list $side $layers]
      break
    }
  }
  if {$wanted eq ""} {
    lappend pin_faults "$name has no side"
    continue
  }
  lassign $wanted side layers
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend pin_faults "$name unplaced"
  }
  foreach box $boxes {
    set edges {}
    if {[$box xMin] == [$die xMin]} {
      lappend edges west
    }
    if {[$box xMax] == [$die xMax]} {
      lappend edges east
    }
    if {[$box yMin] == [$die yMin]} {
      lappend edges south
    }
    if {[$box yMax] == [$die yMax]} {
      lappend edges north
    }
    set layer [[$box getTechLayer] getName]
    if {$side ni $edges} {
      lappend pin_faults "$name on {$edges}, not $side"
    }
    if {$layer ni $layers} {
      lappend pin_faults "$name on $layer, not $layers"
    }
    if {!$top && [$box xMin] < [$die xMin] + $pin_edge_keep_out * $dbu} {
      lappend pin_faults "$name in the first $pin_edge_keep_out um of the edge"
    }
  }
}
result pins [expr {$signal_pins > 0 && ![llength $pin_faults]}] \
  "$signal_pins signal pins, [llength $pin_faults] faults: [lrange $pin_faults 0 4]"

# Macro and partition orientation
#
# Gain tables are flipped MY and cross-term tables are R0, along the far edge of the partition.
# At the top the capture macros stand on the west edge flipped MY, and the partition rows are
# R0 above the spine and MX below it.
set orient_faults {}
set placed_macros {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set wanted ""
  if {!$top && [$master getName] eq "fakeregfile_64x64"} {
    set wanted [expr {[string match *gain* $name] ? "MY" : [string match *cross* $name] ? "R0" : "none"}]
    if {[$core yMax] - [$box yMax] > 2 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
      lappend orient_faults "$name [microns [expr {[$core yMax] - [$box yMax]}]] um below the far edge"
    }
  } elseif {$top && [$master getName] eq "fakeram_256x128"} {
    set wanted MY
    if {[$box xMin] - [$core xMin] > $tolerance} {
      lappend orient_faults "$name [microns [expr {[$box xMin] - [$core xMin]}]] um off the west edge"
    }
  } elseif {$top && [$master getName] eq "dpd_phase"} {
    set wanted [expr {$name in {u_phase0 u_phase1} ? "R0" : $name in {u_phase2 u_phase3} ? "MX" : "none"}]
    dict lappend rows [expr {$wanted eq "R0" ? "upper" : "lower"}] [$box yMin]
  }
  lappend placed_macros "$name [$inst getOrient]"
  if {$wanted ne "" && [$inst getOrient] ne $wanted} {
    lappend orient_faults "$name [$inst getOrient], not $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend orient_faults "$name not fixed"
  }
}
set expected [expr {$top ? 7 : 6}]
if {$top} {
  set upper [expr {[dict exists $rows upper] ? [lsort -unique [dict get $rows upper]] : {}}]
  set lower [expr {[dict exists $rows lower] ? [lsort -unique [dict get $rows lower]] : {}}]
  if {[llength $upper] != 1 || [llength $lower] != 1 || [lindex $upper 0] <= [lindex $lower 0]} {
    lappend orient_faults "R0 row at {[lmap y $upper {microns $y}]}, MX row at {[lmap y $lower {microns $y}]}"
  }
}
result orientation [expr {[llength $placed_macros] == $expected && ![llength $orient_faults]}] \
  "[llength $placed_macros] macros and partitions of $expected {[join $placed_macros {, }]}, faults: [lrange $orient_faults 0 4]"

# Thermal keep-out
#
# No cell, no signal shape and no supply shape below M8 may overlap it. A via counts on its
# lower layer.
proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
    set via [$shape getVia]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

proc inside {x1 y1 x2 y2} {
  global keep_out
  lassign $keep_out kx1 ky1 kx2 ky2
  return [expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}]
}

proc wire_inside {wire floor_level} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] && [shape_level $shape] < $floor_level} {
        return 1
      }
    }
  }
  return 0
}

if {$top} {
  set die [$block getDieArea]
  set centre_x [expr {[$die xMin] / $dbu + $keep_out_x * [$die dx] / $dbu}]
  set centre_y [expr {[$die yMin] / $dbu + $keep_out_y * [$die dy] / $dbu}]
  set keep_out_um [list [expr {$centre_x - $keep_out_size / 2}] [expr {$centre_y - $keep_out_size / 2}] \
                        [expr {$centre_x + $keep_out_size / 2}] [expr {$centre_y + $keep_out_size / 2}]]
  set keep_out [lmap value $keep_out_um {expr {round($value * $dbu)}}]
  lassign $keep_out_um x1 y1 x2 y2
  set area [format "x %.3f to %.3f, y %.3f to %.3f um" $x1 $x2 $y1 $y2]
  set floor_level [[$tech findLayer $grid_floor] getRoutingLevel]

  set cells_inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend cells_inside [$inst getName]
    }
  }
  result keep_out_cells [expr {![llength $cells_inside]}] \
    "$area, [llength $cells_inside] instances inside: [lrange $cells_inside 0 4]"

  set wires_inside {}
  set grid_inside {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [$net getWire] ne "NULL" && [wire_inside [$net getWire] $floor_level]} {
      lappend wires_inside [$net getName]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]] && [shape_level $box] < $floor_level} {
          if {$supply} {
            lappend grid_inside "[$net getName] [[$tech findRoutingLayer [shape_level $box]] getName]"
          } else {
            lappend wires_inside [$net getName]
          }
        }
      }
    }
  }
  set wires_inside [lsort -unique $wires_inside]
  set grid_inside [lsort -unique $grid_inside]
  result keep_out_wires [expr {$routed && ![llength $wires_inside]}] \
    "$area, [llength $wires_inside] of $signal_nets signal nets with wires below $grid_floor inside[expr {$routed ? "" : ", not routed"}]: [lrange $wires_inside 0 4]"
  result keep_out_grid [expr {![llength $grid_inside]}] \
    "[llength $grid_inside] supply layers below $grid_floor inside: [lrange $grid_inside 0 4]"
}

# Clock insertion
#
# Clocks are propagated on the SPEF that the flow wrote beside the database, or on a fresh
# extraction. The macro clock pins must arrive ahead of the mean register clock. The
# partitions' lag behind the top's registers is read by make top-clock-arrival.
proc clock_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {$clock eq "clk"} {
      return [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  return ""
}

set sdc_path [env_value CHECK_SDC]
set spef_path [env_value CHECK_SPEF]
if {$spef_path eq ""} {
  set spef_path [file rootname $db_path].spef
}
set clock_error [catch {
  if {![file readable $sdc_path]} {
    error "CHECK_SDC {$sdc_path} not set or not readable"
  }
  source /opt/signoff/sdc.tcl
  read_sdc $sdc_path
  if {[file readable $spef_path]} {
    read_spef $spef_path
    set parasitics "SPEF $spef_path"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]

  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend registers [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  if {![llength $registers]} {
    error "no clk register reached by a propagated clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set leads {}
  set clock_faults {}
  foreach inst [$block getInsts] {
    if {![is_sram [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [clock_ps [$iterm getName]]
      if {$arrival eq ""} {
        lappend clock_faults "no clk arrival at [$iterm getName]"
        continue
      }
      set lead [expr {$mean - $arrival}]
      lappend leads $lead
      if {$lead <= 0} {
        lappend clock_faults [format "%s %.1f ps after the registers" [$iterm getName] [expr {0.0 - $lead}]]
      }
    }
  }
  if {![llength $leads]} {
    lappend clock_faults "no macro clock pin"
  }

} clock_message]
if {$clock_error} {
  result macro_clock_lead 0 "timing could not be read: [lindex [split $clock_message \n] 0]"
} else {
  set lead_text [expr {[llength $leads] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "none"}]
  set detail [format "clk registers %d, arrival mean %.1f ps (%.1f to %.1f), macro clock pins %d, ahead by %s ps, on %s" \
    [llength $registers] $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [llength $leads] $lead_text $parasitics]
  if {!$routed} {
    lappend clock_faults "not routed"
  }
  result macro_clock_lead [expr {![llength $clock_faults]}] "$detail, faults: [lrange $clock_faults 0 4]"
}
puts "NOTE port_skew: port budgets and the skew at port registers are judged by the sign-off command"

finish "final checks"