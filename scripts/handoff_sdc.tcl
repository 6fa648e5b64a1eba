# One mode's constraints of one level as the timer resolves them, with their written reasons

source [file join [file dirname [info script]] handoff_timing.tcl]

# Exception calls
#
# Each call is kept with the file and line it came from, so that the written reason above that
# line can be put next to the written exception.
set exception_commands {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_disable_timing set_clock_groups set_timing_derate}
set calls {}

# The path option (-from, -to, -through) that the next objects belong to, "" for none
proc path_option {word option} {
  if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
    return $word
  }
  return [expr {[regexp {^-[a-z]} $word] ? "" : $option}]
}

# {option names ...}: the objects of a call by their path option
proc call_objects {words} {
  set objects {}
  set option ""
  foreach word $words {
    if {[regexp {^-[a-z]} $word]} {
      set option [path_option $word $option]
      continue
    }
    foreach item $word {
      if {![regexp {_p_(\w+)$} $item -> type]} {
        continue
      }
      switch $type {
        Clock {
          dict lappend objects $option [sta::get_name $item]
        }
        LibertyCell {
          dict lappend objects $option [$item name]
        }
        default {
          dict lappend objects $option [get_full_name $item]
        }
      }
    }
  }
  return $objects
}

# The same from the written text, where a Liberty cell is named with its library
proc written_objects {text} {
  set objects {}
  set option ""
  foreach token [regexp -all -inline {\s-[a-z][a-z_]*|\[get_\w+ \{[^\}]*\}\]} $text] {
    if {[regexp {^\s(-\S+)} $token -> word]} {
      set option [path_option $word $option]
    } elseif {[regexp {^\[get_(\w+) \{([^\}]*)\}} $token -> type name]} {
      dict lappend objects $option [expr {$type eq "lib_cells" ? [lindex [split $name /] end] : $name}]
    }
  }
  return $objects
}

proc option_names {words} {
  return [lsort -unique [lsearch -all -inline -regexp $words {^-[a-z]}]]
}

foreach command $exception_commands {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict exists $frame file]} {
      lappend ::calls [list %1$s [option_names $args] [call_objects $args] [dict get $frame file] [dict get $frame line]]
    }
    # The timer's own file and line lookup parses this frame's text as a list, so no {*} here.
    uplevel 1 [linsert $args 0 ::handoff_real_%1$s]
  } $command]
}

# Source constraints
#
# They are read as sign-off reads them, from the project's root with the clock tree built, so
# that at_mean_arrival names the same reference registers.
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_ROOT)
if {[catch {uplevel #0 [list source $::env(HANDOFF_SOURCE_SDC)]} message]} {
  fault "$::env(HANDOFF_SOURCE_SDC) does not load: $message"
  finish
}
cd $here
timing_settings

# The timer keeps each net's reduced model from the SDC's arrival query, which the loads set
# after it do not reach, so the parasitics are read again.
read_parasitics

set figures [slack_figures]
set channel [open $::env(HANDOFF_FIGURES) w]
dict for {name value} $figures {
  puts $channel "$name $value"
}
close $channel
puts "handoff: $design $mode source constraints, worst setup [dict get $figures setup] ps and hold [dict get $figures hold] ps"

# Written constraints
set raw $::env(HANDOFF_SDC).raw
write_sdc -no_timestamp -digits 4 $raw
set channel [open $raw]
set records {}
set record {}
while {[gets $channel line] >= 0} {
  lappend record $line
  if {![string match {*\\} $line]} {
    lappend records $record
    set record {}
  }
}
close $channel
file delete $raw

# Comment block above a source line, skipping the other commands of its group
set source_lines {}
proc reason {file line} {
  if {![dict exists $::source_lines $file]} {
    set channel [open $file]
    dict set ::source_lines $file [split [read $channel] \n]
    close $channel
  }
  set lines [dict get $::source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*[a-z]} [lindex $lines $index]] && ![regexp {\{\s*$} [lindex $lines $index]]} {
    incr index -1
  }
  set comment {}
  while {$index >= 0 && [regexp {^\s*#(.*)$} [lindex $lines $index] -> text]} {
    set comment [linsert $comment 0 [string trim $text]]
    incr index -1
  }
  return $comment
}

# Port delays against a reference register become plain numbers: the register's late clock
# arrival is added to a -max delay and its early arrival to a -min delay (subtracted for an
# output delay), which is how the timer uses a reference pin.
proc resolve_reference {text} {
  if {![regexp {^set_(input|output)_delay (\S+) .*-reference_pin \[get_pins \{([^\}]*)\}\] } $text -> kind delay name]} {
    fault "reference pin not understood in: $text"
    return $text
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fault "reference pin $name is not in the netlist"
    return $text
  }
  set side [expr {[string match "* -min *" $text] ? "min" : "max"}]
  set edge [expr {[string match "* -clock_fall *" $text] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_${side}_$edge]
  set sign [expr {$kind eq "input" ? 1 : -1}]
  set resolved [format %.4f [expr {$delay + $sign * $arrival}]]
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
  return [string replace $text [string first $delay $text] [expr {[string first $delay $text] + [string length $delay] - 1}] $resolved]
}

# A run of exceptions with one reason gets that reason once, above the run, with the source lines
# it was read from.
set written {}
set exceptions {}
proc flush_exceptions {} {
  set index 0
  while {$index < [llength $::exceptions]} {
    lassign [lindex $::exceptions $index] block places record
    set last $index
    while {$last + 1 < [llength $::exceptions] && [lindex $::exceptions $last+1 0] eq $block} {
      incr last
      lappend places {*}[lindex $::exceptions $last 1]
    }
    set lines {}
    foreach place [lsort -unique -dictionary $places] {
      lassign [split $place :] file line
      dict lappend lines $file $line
    }
    dict for {file numbers} $lines {
      lappend ::written "# $file, [expr {[llength $numbers] > 1 ? "lines" : "line"}] [join $numbers {, }]"
    }
    foreach line $block {
      lappend ::written "# $line"
    }
    foreach entry [lrange $::exceptions $index $last] {
      lappend ::written {*}[lindex $entry 2]
    }
    set index [expr {$last + 1}]
  }
  set ::exceptions {}
}

set references 0
set reasons 0
set root [file normalize $::env(HANDOFF_ROOT)]
foreach record $records {
  set text [join $record " "]
  if {[string match "*-reference_pin*" $text]} {
    set record [list [resolve_reference $text]]
    incr references
  }
  set command [lindex [split $text " "] 0]
  if {$command ni $exception_commands || ($command eq "set_timing_derate" && ![string match {*\[get_*} $text])} {
    flush_exceptions
    lappend written {*}$record
    continue
  }

  # Written objects and options, against every recorded call
  set objects [written_objects $text]
  set options [lsort -unique [lmap option [regexp -all -inline {\s-[a-z][a-z_]*} $text] {string trim $option}]]
  set block {}
  set places {}
  foreach call $calls {
    lassign $call called called_options called_objects file line
    if {$called ne $command || $called_options ne $options} {
      continue
    }
    set covered 1
    dict for {option names} $objects {
      foreach name $names {
        if {![dict exists $called_objects $option] || $name ni [dict get $called_objects $option]} {
          set covered 0
        }
      }
    }
    if {!$covered} {
      continue
    }
    set place "[string range $file [string length $root/] end]:$line"
    set found [reason $file $line]
    if {![llength $found]} {
      fault "$place has no written reason"
    } elseif {[llength $block] && $found ne $block} {
      fault "$place and [lindex $places 0] give different reasons for: $text"
    }
    set block $found
    lappend places $place
  }
  if {![llength $places]} {
    fault "no written reason found for: $text"
  }
  lappend exceptions [list $block $places $record]
  incr reasons
}
flush_exceptions

set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# $design in $mode mode, written by scripts/handoff.sh from $::env(HANDOFF_SOURCE_SDC)"
puts $channel "# Port delays are resolved at the slow corner (SS) on the final database's extracted clock tree."
puts $channel [join $written \n]
close $channel
puts "handoff: $design $mode wrote $::env(HANDOFF_SDC), $references port delays resolved, $reasons exceptions with their reasons"
finish
