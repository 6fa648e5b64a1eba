# Scan chain stitching by location, after global placement
#
# The scan flops are split west to east into SCAN_CHAINS strips of equal count (lengths
# differ by one flop at most). Each chain runs north through the west half of its strip and
# back south through the east half, so that both of its ends lie near the pin edge. Chain k
# starts at port SCAN_IN_PORT[k] and ends, through an AND with the scan mode port, at
# SCAN_OUT_PORT[k], which keeps the scan outputs low in functional mode. The RTL ties the
# scan outputs low, and those tie cells are removed here.

set chains $::env(SCAN_CHAINS)
set scan_in test_si
set scan_out test_so
set scan_mode test_mode
set gate_master AND2x2_ASAP7_75t_R
foreach {variable name} {SCAN_IN_PORT scan_in SCAN_OUT_PORT scan_out SCAN_MODE_PORT scan_mode SCAN_OUT_GATE gate_master} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(2.16 * $dbu)}]

# Scan flops: every instance with an open SI
set flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} {
    continue
  }
  if {![[$inst getPlacementStatus] isPlaced]} {
    utl::error FLW 401 "scan_stitch: [$inst getName] is not placed"
  }
  lassign [[$inst getBBox] getBox] lx ly ux uy
  lappend flops [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $inst]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 402 "scan_stitch: $count scan flops for $chains chains"
}

# Chain k's ports, west to east by pin position
proc port_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 403 "scan_stitch: no port $name"
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return 0
  }
  return [[[lindex $pins 0] getBBox] xCenter]
}

set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [list [port_x $block "$scan_in\[$chain\]"] $chain]
}
set heads [lsort -integer -index 0 $heads]

# Order along each strip
proc serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Tie cells and buffers that drive a net from a constant
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    $iterm disconnect
    if {[regexp {^BUF} $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    } elseif {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 404 "scan_stitch: [$net getName] is driven by [$driver getName] ($master), not a constant"
    }
  }
}

set mode_term [$block findBTerm $scan_mode]
set mode_net [$mode_term getNet]
if {$mode_net eq "NULL"} {
  set mode_net [odb::dbNet_create $block $scan_mode]
  $mode_term connect $mode_net
}
set flops [lsort -integer -index 0 $flops]
set gate [[ord::get_db] findMaster $gate_master]
set lengths {}

for {set strip 0} {$strip < $chains} {incr strip} {
  set first [expr {$strip * $count / $chains}]
  set last [expr {($strip + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band north] \
                    [serpentine [lrange $members $half end] $band south]]
  set chain [lindex [lindex $heads $strip] 1]

  # Scan in
  set in_term [$block findBTerm "$scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
    $in_term connect $net
  }

  # Flop to flop, QN to SI
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $net
    }
  }

  # Scan out, gated by scan mode in place of the tie cell and any port buffer behind it
  set out_term [$block findBTerm "$scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 1} {
    $out_term disconnect
    set out_net [odb::dbNet_create $block "$scan_out\[$chain\]_gated"]
    $out_term connect $out_net
  } else {
    remove_constant_driver $out_net
  }
  set and_gate [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
  [$and_gate findITerm A] connect $net
  [$and_gate findITerm B] connect $mode_net
  [$and_gate findITerm Y] connect $out_net
  $and_gate setLocation [[[lindex [$out_term getBPins] 0] getBBox] xMin] [[$block getCoreArea] yMin]
  $and_gate setPlacementStatus PLACED

  lappend lengths [llength $order]
  utl::info FLW 405 "scan_stitch: chain $chain, [llength $order] flops, $scan_in\[$chain\] to $scan_out\[$chain\]"
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  utl::error FLW 406 "scan_stitch: chain lengths $lengths differ by more than one flop"
}
