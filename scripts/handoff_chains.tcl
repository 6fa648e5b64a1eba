# Scan chain files of the partition and the top, traced on the final databases

source [file join [file dirname [info script]] chain_trace.tcl]

set top_block [chain_read_block $::env(HANDOFF_TOP_ODB)]
set phase_block [chain_read_block $::env(HANDOFF_PHASE_ODB)]
foreach {block path} [list $top_block $::env(HANDOFF_TOP_ODB) $phase_block $::env(HANDOFF_PHASE_ODB)] {
  if {$block eq "NULL"} {
    error "handoff: database $path can't be read"
  }
}

# {scan-in scan-out cells}, where cells are {kind instance master} in shift order
proc level_chain {block chain} {
  lassign [chain_trace $block $chain] flops end steps
  set cells {}
  foreach step $steps {
    set master [[$step getMaster] getName]
    set kind [expr {[string match DLL* $master] ? "latch" : "flop"}]
    # The database escapes the brackets of bus bits in instance names, the timer does not.
    set name [string map {\\ {}} [$step getName]]
    lappend cells [list $kind $name $master]
  }
  return [list "test_si\[$chain\]" $end $cells]
}

proc write_chains {path design source chains} {
  set channel [open $path w]
  puts $channel "# $design scan chains, traced on $source by scripts/handoff.sh"
  puts $channel "# format: a line 'chain N SCAN_IN SCAN_OUT FLOPS' opens each chain, then one line 'flop|latch INSTANCE CELL' per cell from scan-in to scan-out"
  foreach {number scan_in scan_out cells} $chains {
    set flops [llength [lsearch -all -index 0 $cells flop]]
    puts $channel "chain $number $scan_in $scan_out $flops"
    foreach cell $cells {
      puts $channel [join $cell " "]
    }
  }
  close $channel
}

# Partition
set phase_chains {}
set phase_count [chain_ports $phase_block]
for {set chain 0} {$chain < $phase_count} {incr chain} {
  lassign [level_chain $phase_block $chain] scan_in scan_out cells
  if {$scan_out ne "test_so\[$chain\]"} {
    error "handoff: partition chain $chain ends at $scan_out"
  }
  lappend phase_chains $chain $scan_in $scan_out $cells
}
write_chains $::env(HANDOFF_PHASE_CHAINS) dpd_phase $::env(HANDOFF_PHASE_ODB) $phase_chains

# Top
#
# A chain that enters a partition runs through that partition's chain of the same pin number and
# leaves on the top's scan-out port of its own number.
set top_chains {}
set own 0
set partitions {}
set top_count [chain_ports $top_block]
for {set chain 0} {$chain < $top_count} {incr chain} {
  lassign [level_chain $top_block $chain] scan_in scan_out cells
  if {[regexp {^(.+)/test_si\[(\d+)\]$} $scan_out -> instance pin]} {
    if {[llength $cells]} {
      error "handoff: top chain $chain passes [llength $cells] cells before $instance"
    }
    set cells {}
    foreach cell [lindex $phase_chains [expr {4 * $pin + 3}]] {
      lassign $cell kind name master
      lappend cells [list $kind $instance/$name $master]
    }
    set scan_out "test_so\[$chain\]"
    if {$instance ni $partitions} {
      lappend partitions $instance
    }
  } elseif {$scan_out eq "test_so\[$chain\]"} {
    incr own
  } else {
    error "handoff: top chain $chain ends at $scan_out"
  }
  lappend top_chains $chain $scan_in $scan_out $cells
}

# The chain check confirms the order above, the partition exits included. Lengths are judged by
# the final checks, so its limits are lifted here.
set check [chain_check $top_block -own $own -partitions $partitions -phase_block $phase_block \
             -limit 1000000 -spread 1000000]
if {[llength [dict get $check faults]]} {
  error "handoff: chain check: [join [lrange [dict get $check faults] 0 4] {; }]"
}
write_chains $::env(HANDOFF_TOP_CHAINS) trona_dpd $::env(HANDOFF_TOP_ODB) $top_chains
puts "handoff: $top_count top chains ($own own, [llength $partitions] partitions) and $phase_count partition chains"
