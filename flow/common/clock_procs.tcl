# Clock arrival and tree tap lookups, shared by the tree and global route stages

proc ::clock_arrival_ps {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  utl::error FLW 511 "no clock arrival at $pin_name"
}

# Tree taps
#
# A tap is a buffer output reached from the macro's old clock net through buffers alone. The
# walk stops at clock gates, so a macro never lands on a gated branch.
proc ::tree_taps {root corner} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || ![$cell is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [$inst getLocation] x y
          lappend taps [list [$output getNet] [clock_arrival_ps [$output getName] $corner] $x $y]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $taps
}

# Instance that drives a net, or an empty string for a port or an undriven net
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
