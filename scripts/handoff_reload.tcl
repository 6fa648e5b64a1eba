# A written SDC read on its own in a fresh session, against the source constraints' slack

source [file join [file dirname [info script]] handoff_timing.tcl]

# SPEF of every corner
#
# The corners share one rule set, so each file must name the design and hold as many nets as
# the first one.
set nets ""
foreach file $::env(HANDOFF_SPEF) {
  if {![file readable $file] || ![file size $file]} {
    fault "SPEF $file is missing or empty"
    continue
  }
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> name] || $name ne $design} {
    fault "SPEF $file does not name $design"
    continue
  }
  catch {exec grep -c {^\*D_NET} $file} count
  set count [lindex [split $count \n] 0]
  if {![string is integer -strict $count] || !$count} {
    fault "SPEF $file holds no net"
  } elseif {$nets eq ""} {
    set nets $count
  } elseif {$count != $nets} {
    fault "SPEF $file holds $count nets, the first corner's $nets"
  }
}

# Annotation of the slow corner's SPEF
#
# A driver without a load has no net in the SPEF (the tree's dummy loads, unused outputs), so
# only drivers with a load are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set listed 0
set kind ""
foreach line [split $report \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line]} {
    set kind counted
  } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects [$pin net] -filter "direction == output"]]
    if {$loads} {
      incr unannotated
    }
  }
}
puts "handoff: $design $mode, $listed drivers without full parasitics, $unannotated of them with a load"
if {$unannotated > $::env(HANDOFF_UNANNOTATED_LIMIT)} {
  fault "$unannotated loaded drivers without full parasitics in $spef, more than $::env(HANDOFF_UNANNOTATED_LIMIT)"
}

# Written constraints
set sdc $::env(HANDOFF_SDC)
if {![file readable $sdc]} {
  fault "SDC $sdc is missing"
  finish
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  fault "read_sdc $sdc: $message"
  finish
}
foreach line [split $log \n] {
  if {[regexp {Warning|Error} $line]} {
    fault "read_sdc $sdc: $line"
  }
}
timing_settings

# Slack against the source constraints
set tolerance $::env(HANDOFF_TOLERANCE)
set source {}
if {[file readable $::env(HANDOFF_FIGURES)]} {
  set channel [open $::env(HANDOFF_FIGURES)]
  set source [string map {\n " "} [string trim [read $channel]]]
  close $channel
}
set figures [slack_figures]
set ports 0
set largest 0.0
set differences {}
dict for {name value} $figures {
  if {![dict exists $source $name]} {
    fault "no source figure for $name in $::env(HANDOFF_FIGURES)"
    continue
  }
  set reference [dict get $source $name]
  if {[string match setup_*:* $name]} {
    incr ports
  }
  if {$reference eq "none" || $value eq "none"} {
    if {$reference ne $value} {
      lappend differences "$name slack is $value written, $reference from the source constraints"
    }
    continue
  }
  set difference [expr {abs($value - $reference)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference > $tolerance} {
    lappend differences "$name slack is $value ps written, $reference ps from the source constraints, more than $tolerance ps apart"
  }
}
if {[dict size $source] != [dict size $figures]} {
  fault "[dict size $source] source figures, [dict size $figures] written ones"
}
foreach difference [lrange $differences 0 9] {
  fault $difference
}
if {[llength $differences] > 10} {
  fault "[expr {[llength $differences] - 10}] more slack differences"
}

puts [format "%-12s %-6s %14s %14s %14s %14s %6s %9s" design mode "setup source" "setup written" \
  "hold source" "hold written" ports "largest"]
puts [format "%-12s %-6s %14s %14s %14s %14s %6d %9.2f" $design $mode [dict get $source setup] \
  [dict get $figures setup] [dict get $source hold] [dict get $figures hold] $ports $largest]
finish
