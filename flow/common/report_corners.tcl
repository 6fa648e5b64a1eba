# Slack, clock tree, cells and utilization of the loaded database, at each corner

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set label [expr {[info exists ::env(REPORT_LABEL)] ? $::env(REPORT_LABEL) : "stage"}]

# Slack by corner
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set worst none
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e6] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$worst eq "none"} {
      utl::error FLW 521 "report_corners: no $kind path at $corner"
    }
    puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $label $corner $kind $worst $total $failing]
  }
}

# Clock arrival at the registers and macros
set clock [get_name [lindex [all_clocks] 0]]
foreach corner $::env(CORNERS) {
  set registers {}
  set macros {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $arrivals $clock $corner]]
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  if {![llength $registers]} {
    utl::error FLW 522 "report_corners: no clocked register at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  puts [format "%s %s clock: insertion mean %.1f ps, registers %.1f to %.1f ps, skew %.1f ps" \
    $label $corner $mean $low $high [expr {$high - $low}]]
  if {[llength $macros]} {
    puts [format "%s %s macro clocks: %.1f to %.1f ps ahead of the mean register arrival" $label $corner \
      [expr {$mean - [tcl::mathfunc::max {*}$macros]}] [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
  }
}

# Cells and utilization
set cells 0
set hold 0
set clock_buffers 0
set slvt 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
puts [format "%s cells: %d standard cells, %d hold buffers, %d tree buffers, SLVT %.1f%%" \
  $label $cells $hold $clock_buffers [expr {100.0 * $slvt / $cells}]]
puts [format "%s area: %.0f um2 of %.0f um2 core, utilization %.1f%%" \
  $label $area $core_area [expr {100.0 * $area / $core_area}]]
