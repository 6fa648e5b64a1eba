# Clock tree preparation

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on the top signal
# layer at about 19. The builder would otherwise size the tree for three times the resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Macro clock pins off the tree
#
# The tree builder gives macros a tree of their own and clocks them well ahead of the
# registers. Their clock pins are taken off here and hung on the register tree in cts_post.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::macro_clock_pins]} {
  utl::warn FLW 501 "cts_pre: no macro clock pins found"
}
utl::info FLW 502 "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the tree"
