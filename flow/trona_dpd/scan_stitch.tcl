# trona_dpd scan chains of the top's own flops, stitched after global placement

set chains $::env(TOP_SCAN_CHAINS)
set lockup_master_name DLLx1_ASAP7_75t_L
set port_buffer_name BUFx2_ASAP7_75t_L
set band 10.0

source $::env(COMMON_FLOW)/clock_procs.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through columns of one band width, so that neighbours on a chain are
# neighbours on the die
proc serpentine {insts band_dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int($x / $band_dbu)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 501 "scan_stitch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Scan flops by clock
# Reset synchronizers have no scan twin and stay off the chains.
set pclk_flops {}
foreach inst [all_registers -clock [get_clocks pclk] -cells -edge_triggered] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[string match SDFH* [[$db_inst getMaster] getName]]} {
    lappend pclk_flops $db_inst
  }
}
set clk_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $pclk_flops $inst] < 0} {
    lappend clk_flops $inst
  }
}
set total [expr {[llength $pclk_flops] + [llength $clk_flops]}]
if {![llength $pclk_flops] || ![llength $clk_flops]} {
  utl::error FLW 502 "scan_stitch: found [llength $pclk_flops] pclk and [llength $clk_flops] clk scan flops"
}

# Chain lengths differ by at most one flop. Chain 0 starts with every pclk flop, then a lockup
# latch, then clk flops, so that it crosses between the clocks exactly once.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
if {[llength $pclk_flops] > [lindex $lengths 0]} {
  utl::error FLW 503 "scan_stitch: [llength $pclk_flops] pclk flops do not fit in chain 0"
}

set port_flops [dict create]
foreach inst [port_registers] {
  dict set port_flops $inst 1
}

# The clk flops are split into chains by x, west first, so that chain 0 takes the west region
# next to the APB logic.
set by_x {}
foreach inst $clk_flops {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set band_dbu [expr {round($band * $dbu)}]
set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == 0} {
    set count [expr {$count - [llength $pclk_flops]}]
  }
  set group {}
  foreach entry [lrange $by_x $start [expr {$start + $count - 1}]] {
    lappend group [lindex $entry 1]
  }
  incr start $count
  # The port registers, which the tree stage may move to clock trunks of their own, follow
  # the chain's other flops as one run, so that a chain passes between trunks once.
  set own {}
  set on_ports {}
  foreach inst [serpentine $group $band_dbu] {
    if {[dict exists $port_flops $inst]} {
      lappend on_ports $inst
    } else {
      lappend own $inst
    }
  }
  set ordered [concat $own $on_ports]
  if {$chain == 0} {
    set ordered [concat [serpentine $pclk_flops $band_dbu] [list lockup] $ordered]
  }
  dict set members $chain $ordered
}

# Stitching
# A synchronizer's first stage must not end a chain, because its output is then sampled by
# the tester with no second stage behind it.
for {set chain 0} {$chain < $chains} {incr chain} {
  set ordered [dict get $members $chain]
  while {[string match *meta* [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  # A chain's first and last flops are port registers of test_si and test_so. One behind a
  # clock gate has to stay on the gate's branch, where u_capture.east_data[90] ended 47.3 ps
  # after the mean and broke the port skew limit (trona_dpd_signoff_16). So the nearest
  # ungated flop of the chain takes each end instead, and the port clock stage can give it a
  # trunk of its own.
  set low [expr {$chain == 0 ? [lsearch -exact $ordered lockup] + 1 : 0}]
  set ends [expr {$chain == 0 ? [list end] : [list 0 end]}]
  foreach end $ends {
    set end [expr {$end eq "end" ? [llength $ordered] - 1 : $end}]
    set step [expr {$end == $low ? 1 : -1}]
    set found -1
    for {set index $end} {$index >= $low && $index < [llength $ordered]} {incr index $step} {
      set inst [lindex $ordered $index]
      if {![clock_gated $inst] && ![string match *meta* [$inst getName]]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      utl::error FLW 508 "scan_stitch: chain $chain has no ungated flop for its end"
    }
    if {$found != $end} {
      set ordered [lreplace $ordered $found $found [lindex $ordered $end]]
      set ordered [lreplace $ordered $end $end $inst]
    }
  }

  # Scan in, through a port buffer
  set in_term [$block findBTerm "test_si\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "test_si\[$chain\]"]
    $in_term connect $in_net
  }
  set buffer [new_cell $port_buffer_name "scan_in_buffer_$chain" [bterm_location $in_term]]
  [$buffer findITerm A] connect $in_net
  set previous_net [output_net $buffer Y]

  set previous {}
  foreach inst $ordered {
    if {$inst eq "lockup"} {
      set clock_net [[$previous findITerm CLK] getNet]
      set inst [new_cell $lockup_master_name "scan_lockup_$chain" [centre $previous]]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $previous_net
      set previous_net [output_net $inst Q]
      set previous $inst
      continue
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      utl::error FLW 504 "scan_stitch: [$inst getName] has no scan enable"
    }
    set previous_net [output_net $inst QN]
    set previous $inst
  }

  # Scan out
  # The tie that held the port low in the RTL, and its port buffer, give way to the last flop.
  set out_term [$block findBTerm "test_so\[$chain\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        utl::error FLW 507 "scan_stitch: test_so\[$chain\] is driven by [$driver getName]"
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [new_cell $port_buffer_name "scan_out_buffer_$chain" [bterm_location $out_term]]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  utl::info FLW 505 "scan_stitch: chain $chain has [expr {[llength $ordered] - ($chain == 0)}] flops"
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 506 "scan_stitch: $total flops on $chains chains, [llength $pclk_flops] of them on pclk"
