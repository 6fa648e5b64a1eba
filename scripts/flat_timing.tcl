# Flat timing of trona_dpd with its dpd_phase copies linked as logic, one corner and mode a session
#
#   FLAT_CORNER=slow FLAT_MODE=func FLAT_SESSION=DIR ... sta -no_init -exit scripts/flat_timing.tcl
#
# scripts/flat_timing.sh sets every FLAT_ variable. The session writes faults.txt, session.tsv
# only once every figure is taken, boundary.tsv with the boundary figures that it found, and
# pins.tsv with the slack at each partition pin. With FLAT_LEVEL=views the copies are the
# partition's timing views instead, and the session writes faults.txt and pins.tsv only.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session $::env(FLAT_SESSION)
set instances $::env(FLAT_INSTANCES)
set partial [expr {[info exists ::env(FLAT_PARTIAL)] && $::env(FLAT_PARTIAL)}]
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
file mkdir $session
set fault_file [open $session/faults.txt w]
set fault_count 0

proc fault {message} {
  puts $::fault_file $message
  flush $::fault_file
  incr ::fault_count
  puts "FLAT ERROR: $message"
}

set start [clock milliseconds]
proc elapsed {step} {
  puts [format "flat: %s after %.0f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc finish {} {
  close $::fault_file
  exit 0
}

# Libraries
suppress_msg 1212 1010
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt $::env(ASAP7_USE_VT) {
  set name ${vt}_${process}_nldm
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $name]
  }
  # The sequential cells come from the copy with unconditional clock gate arcs.
  lappend libs $::env(FLAT_GATE_LIBS)/asap7sc7p5t_SEQ_${name}_220123.lib
}
# The macro views are typical only, so the same files serve both corners.
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
  lappend libs $lib_dir/$macro.lib
}
if {$level eq "views"} {
  lappend libs $::env(FLAT_VIEWS)/dpd_phase_$corner.lib
}
foreach lib $libs {
  if {[file readable $lib]} {
    read_liberty $lib
  } else {
    fault "Liberty $lib is missing"
  }
}

elapsed "Liberty read"

# Netlists
#
# The top's netlist instantiates dpd_phase, which the partition's netlist defines, so the
# partitions are linked as their own gates, or as the view's cell in a views session.
set netlists [list $::env(FLAT_TOP_NETLIST)]
if {$level eq "flat"} {
  lappend netlists $::env(FLAT_PHASE_NETLIST)
}
foreach netlist $netlists {
  if {[file readable $netlist]} {
    read_verilog $netlist
  } else {
    fault "netlist $netlist is missing"
  }
}
if {$fault_count} {
  finish
}
sta::redirect_string_begin
set linked [link_design -no_black_boxes trona_dpd]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
set missing [lsort -unique [regexp -all -inline {module \S+ not found} $link_log]]
if {!$linked} {
  fault "trona_dpd does not link: [join [lrange $missing 0 4] {, }]"
  finish
}
set link_warnings [regexp -all {Warning} $link_log]
if {$link_warnings} {
  fault "link_design gave $link_warnings warnings"
}

# Partition copies
set unlinked 0
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[$cell liberty_cell] eq "NULL"} {
    incr unlinked
  }
  dict incr leaves [lindex [split [get_full_name $cell] /] 0]
}
if {$unlinked} {
  fault "$unlinked leaf instances have no Liberty cell"
}
foreach name $instances {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    fault "instance $name is not in the top's netlist"
  } elseif {$level eq "views"} {
    if {[get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "dpd_phase"} {
      fault "$name is not linked to the view of dpd_phase"
    }
  } elseif {![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "dpd_phase"} {
    fault "$name is not linked as the logic of dpd_phase"
  } else {
    set count [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : 0}]
    puts "flat: $name holds $count instances"
    if {!$count} {
      fault "$name is linked to an empty dpd_phase"
    }
  }
}
if {$fault_count} {
  finish
}
elapsed "linked"

# Parasitics
#
# The header names the design, so a SPEF of the other level is refused before it is read.
proc read_parasitics {file design args} {
  if {![file readable $file]} {
    fault "SPEF $file is missing"
    return
  }
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> name
  }
  close $channel
  if {$name ne $design} {
    fault "SPEF $file is of design '$name', not $design"
    return
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all {Warning} $log]
  puts "flat: read_spef $args $file, $warnings warnings"
  if {$failed || !$message} {
    fault "read_spef $args $file failed: [string range $log 0 300]"
  } elseif {$warnings > $::limit} {
    fault "read_spef $args $file gave $warnings warnings: [lindex [split $log \n] 0]"
  }
}

proc read_all_parasitics {} {
  read_parasitics $::env(FLAT_TOP_SPEF) trona_dpd
  if {$::level eq "views"} {
    return
  }
  foreach name $::instances {
    read_parasitics $::env(FLAT_PHASE_SPEF) dpd_phase -path $name
  }
}

# A driver that reaches no load has no net in the SPEF (the tree's dummy loads, unused inputs),
# so only loaded drivers count.
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set channel [open $::session/annotation.rpt w]
  puts -nonewline $channel $report
  close $channel
  set loaded {whole 0 part 0}
  set unloaded 0
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set kind whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set kind part
    } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      if {[loads $name]} {
        dict incr loaded $kind
      } else {
        incr unloaded
      }
    }
  }
  set whole [dict get $loaded whole]
  set part [dict get $loaded part]
  puts "flat: $whole loaded drivers unannotated, $part partially annotated, $unloaded without a load"
  if {$whole + $part > $::limit} {
    fault "$whole loaded drivers unannotated and $part partially annotated, more than $::limit"
  }
}

read_all_parasitics
check_annotation
if {$fault_count && !$partial} {
  finish
}
elapsed "parasitics read"

# Reference of the port budgets
#
# The top is signed off with port budgets that count from its own register nearest the mean
# clock arrival, with the partitions as timing views. The flat netlist holds the partitions'
# registers too, so that register is found here first, on clk alone, and the SDC takes it
# through trona_dpd_core_reference.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
create_clock -name clk -period 868 [get_ports clk]
set_propagated_clock [get_clocks clk]
# Clock pin names of the top's own registers and their arrival at the one corner loaded
proc own_arrivals {pins} {
  set own {}
  dict for {pin corners} $pins {
    if {[lindex [split [get_full_name $pin] /] 0] ni $::instances} {
      dict set own [get_full_name $pin] [lindex [dict values $corners] 0]
    }
  }
  return $own
}

lassign [::clock_arrival::measure clk] name pins means
set own [own_arrivals $pins]
if {![dict size $own]} {
  fault "clk reaches no register of the top"
  finish
}
set own_mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
set trona_dpd_core_reference ""
set best 1e30
dict for {pin time} $own {
  if {abs($time - $own_mean) < $best} {
    set best [expr {abs($time - $own_mean)}]
    set trona_dpd_core_reference $pin
  }
}
puts [format "flat: clk budgets count from %s, %.1f ps from the top's own mean of %.1f ps" \
  $trona_dpd_core_reference [sta::time_sta_ui $best] [sta::time_sta_ui $own_mean]]
delete_clock [get_clocks clk]

# Constraints
#
# The port budgets take the tree's register latencies once clock_tree_built is set.
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  if {[file readable $::env(FLAT_EXTRA_SDC)]} {
    source $::env(FLAT_EXTRA_SDC)
  } else {
    fault "SDC $::env(FLAT_EXTRA_SDC) is missing"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's SDC sees dpd_phase as a block, so the 10% derate that the partition's SDC puts on
# its table macros is set again here. An empty cell list would derate the whole design.
set table_macros [get_lib_cells */fakeregfile_64x64]
if {[llength $table_macros]} {
  set_timing_derate -early 0.90 -cell_delay $table_macros
  set_timing_derate -late 1.10 -cell_delay $table_macros
} else {
  fault "no Liberty cell fakeregfile_64x64 to derate"
}

foreach name [array names ::clock_arrival::chosen] {
  puts "flat: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# The top's own sign-off sees only its own registers, so both means are logged.
lassign [::clock_arrival::measure clk] name pins means
set own [own_arrivals $pins]
if {[dict size $own] && [dict size $means]} {
  puts [format "flat: mean clk arrival %.1f ps over every register, %.1f ps over the top's own %d" \
    [sta::time_sta_ui [lindex [dict values $means] 0]] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]] [dict size $own]]
} else {
  fault "clk reaches no register"
}

# The timer keeps each net's reduced model from the SDC's arrival query, which the loads set
# before it do not reach, so the parasitics are read again.
read_all_parasitics
check_annotation
elapsed "constraints read"

# Slack at each partition pin
#
# The slack of an input is the worst at its loads inside the copy, which in a views session
# is the view's own pin, and that of an output the worst at its loads outside the copy. Both
# sessions thereby name the same pins, and flat_timing.sh compares them.
proc copy_loads {pin inside copy} {
  set found {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]
        && [string match $copy/* [get_full_name $other]] == $inside} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc write_pin_slacks {} {
  set channel [open $::session/pins.tsv w]
  set count 0
  foreach copy $::instances {
    foreach pin [get_pins $copy/*] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      if {$direction eq "output"} {
        set loads [copy_loads $pin 0 $copy]
      } elseif {$::level eq "views"} {
        set loads [list $pin]
      } else {
        set loads [copy_loads $pin 1 $copy]
      }
      foreach {check key} {setup slack_max hold slack_min} {
        set worst ""
        foreach load $loads {
          set slack [get_property $load $key]
          if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        if {$worst ne ""} {
          puts $channel [join [list [get_full_name $pin] [dict get {input in output out} $direction] \
            $check [format %.2f $worst]] \t]
          incr count
        }
      }
    }
  }
  close $channel
  if {!$count} {
    fault "no partition pin has a slack"
  }
  elapsed "pin slacks written"
}

# rst_n and presetn are bounded with set_max_delay -ignore_clock_latency, which cannot take
# the clock latency out of a view's check, so their paths are left out of the comparison.
if {$level eq "views"} {
  set_false_path -from [get_ports {rst_n presetn}]
  write_pin_slacks
  finish
}

# Constraint checks
#
# rst_n and presetn are bounded by set_max_delay in the top's SDC instead of an input delay,
# and their hold is cut. check_setup lists them, and in shift it lists the registers that only
# they reach as unconstrained endpoints. Nothing else may be listed.
set bounded_inputs {rst_n presetn}

proc bounded_only {names} {
  set count 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] && [get_full_name [get_property [lindex $paths 0] startpoint]] in $::bounded_inputs} {
      incr count
    }
  }
  return $count
}

check_setup -verbose > $session/check_setup.rpt
set channel [open $session/check_setup.rpt]
set findings {}
set finding ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    dict set findings $finding {}
  } elseif {$finding ne "" && [regexp {^\s+(\S+)} $line -> name]} {
    dict lappend findings $finding $name
  }
}
close $channel
dict for {finding names} $findings {
  if {[string match "*missing set_input_delay*" $finding]} {
    set unbounded {}
    foreach name $names {
      if {$name ni $bounded_inputs} {
        lappend unbounded $name
      }
    }
    if {![llength $unbounded]} {
      continue
    }
    set names $unbounded
  }
  if {[string match "*unconstrained endpoints*" $finding] && [bounded_only $names] == [llength $names]} {
    puts "flat: [llength $names] unconstrained endpoints are reached only from [join $bounded_inputs { and }]"
    continue
  }
  fault "check_setup: $finding [join [lrange $names 0 4] { }]"
}
foreach name {clk pclk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fault "clock $name is not defined"
  } elseif {![get_property $clock is_propagated]} {
    fault "clock $name is not propagated"
  }
}

# Paths through the partition ports
set inward {}
set outward {}
foreach name $instances {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inward $pin
      dict lappend ports $name $pin
      dict lappend copy_inputs $name $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outward $pin
      dict lappend ports $name $pin
      dict lappend copy_outputs $name $pin
    }
  }
}
puts "flat: [llength $inward] partition inputs and [llength $outward] outputs, clk aside"

# Worst slack, total negative slack, failing endpoints and the worst path's ends
proc figures {delay args} {
  set total 0.0
  set failing 0
  set ends [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 1e6]
  foreach path $ends {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {![llength $ends]} {
    return [list none 0.0 0 - -]
  }
  set first [lindex $ends 0]
  set worst [sta::time_sta_ui [$first slack]]
  set start [get_full_name [get_property $first startpoint]]
  set end [get_full_name [get_property $first endpoint]]
  return [list [format %.1f $worst] [format %.1f $total] $failing $start $end]
}

set rows {}
foreach {check delay} {setup max hold min} {
  lappend rows [list $check all {*}[figures $delay]]
  lappend rows [list $check boundary {*}[figures $delay -through [concat $inward $outward]]]
  lappend rows [list $check into_partitions {*}[figures $delay -through $inward]]
  lappend rows [list $check out_of_partitions {*}[figures $delay -through $outward]]
  foreach name $instances {
    lappend rows [list $check $name {*}[figures $delay -through [dict get $ports $name]]]
  }
}
foreach row $rows {
  if {[lindex $row 2] eq "none"} {
    fault "no [lindex $row 0] path in scope [lindex $row 1]"
  }
}

elapsed "figures taken"

# Boundary of each copy
#
# Inward paths end at a register, clock gate or macro of the copy after one of its inputs,
# and outward paths start at one and leave through its outputs. The search keeps one path
# per endpoint, so a path that only passes through the copy could hide the copy's own path
# to the same top endpoint. Such a path is a fault rather than a figure.
proc boundary_worst {delay direction name pins} {
  set paths [find_timing_paths -path_delay $delay -through $pins -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
  set worst {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set own [expr {$direction eq "in" ? $end : $start}]
    if {![string match $name/* $own]} {
      if {$direction eq "out"} {
        fault "$start to $end passes through $name and may hide the copy's own path to $end"
        return {}
      }
      continue
    }
    if {![llength $worst]} {
      set worst [list [format %.1f [sta::time_sta_ui [$path slack]]] $start $end]
    }
  }
  if {![llength $worst]} {
    fault "no $direction boundary path of $name with [dict get {max setup min hold} $delay]"
  }
  return $worst
}

set boundary_rows {}
foreach name $instances {
  foreach {check delay} {setup max hold min} {
    foreach {direction pins} [list in [dict get $copy_inputs $name] out [dict get $copy_outputs $name]] {
      set worst [boundary_worst $delay $direction $name $pins]
      if {[llength $worst]} {
        lappend boundary_rows [list $name $check $direction {*}$worst]
      }
    }
  }
}
elapsed "boundary figures taken"

# Path reports
set fields {-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1}
report_checks -path_delay max {*}$fields > $session/setup.rpt
report_checks -path_delay min {*}$fields > $session/hold.rpt
report_checks -path_delay max -through $inward {*}$fields > $session/boundary_setup.rpt
report_checks -path_delay max -through $outward {*}$fields >> $session/boundary_setup.rpt
report_checks -path_delay min -through $inward {*}$fields > $session/boundary_hold.rpt
report_checks -path_delay min -through $outward {*}$fields >> $session/boundary_hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $session/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $session/hold_ends.rpt

set channel [open $session/session.tsv w]
foreach row $rows {
  puts $channel [join [list $mode $corner {*}$row] \t]
}
close $channel
set channel [open $session/boundary.tsv w]
foreach row $boundary_rows {
  puts $channel [join [list $mode $corner {*}$row] \t]
}
close $channel
elapsed "reports written"
set_false_path -from [get_ports {rst_n presetn}]
write_pin_slacks
finish
