# Netlist, Liberty and parasitics of one level at the slow corner, sourced by handoff_sdc.tcl and
# handoff_reload.tcl

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set faults {}

proc fault {message} {
  lappend ::faults $message
  puts "HANDOFF ERROR: $::design $::mode: $message"
}

proc finish {} {
  if {[llength $::faults]} {
    exit 1
  }
  exit 0
}

# Libraries
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212 1010
}
foreach lib $::env(HANDOFF_LIBS) {
  if {![file readable $lib]} {
    fault "Liberty $lib is missing"
    continue
  }
  read_liberty $lib
}

# Netlist, or the routed database in OpenROAD
#
# Sign-off reads the database, where the port budgets' helper leaves macros and partitions out
# of the mean clock arrival. From a netlist it would count their clock pins as registers.
if {[info exists ::env(HANDOFF_ODB)]} {
  if {![file readable $::env(HANDOFF_ODB)]} {
    fault "database $::env(HANDOFF_ODB) is missing"
    finish
  }
  read_db $::env(HANDOFF_ODB)
} else {
  if {![file readable $::env(HANDOFF_NETLIST)]} {
    fault "netlist $::env(HANDOFF_NETLIST) is missing"
    finish
  }
  read_verilog $::env(HANDOFF_NETLIST)
  if {![link_design $design]} {
    fault "$design does not link"
    finish
  }
}

# Parasitics
set spef [lindex $::env(HANDOFF_SPEF) 0]
proc read_parasitics {} {
  if {![file readable $::spef]} {
    fault "SPEF $::spef is missing"
    finish
  }
  sta::redirect_string_begin
  set failed [catch {read_spef $::spef} message]
  set log [sta::redirect_string_end]
  if {$failed || [regexp {Warning|Error} $log]} {
    fault "read_spef $::spef: [string range "$message $log" 0 300]"
  }
}
read_parasitics

# Session settings
#
# These are the timer's own settings, not SDC, so the reload session sets them again.
proc timing_settings {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Worst slack in ps, over all paths and for the paths from each data input and to each output
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1 \
               -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc slack_figures {} {
  set figures [list setup [worst max] hold [worst min]]
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      dict set figures "setup_$direction:$name" [worst max -$direction $port]
      dict set figures "hold_$direction:$name" [worst min -$direction $port]
    }
  }
  return $figures
}
