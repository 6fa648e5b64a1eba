# Routing of the changed nets of an ECO on a routed database, with every other net's wires kept

# Shapes of a net's wire: {via VIA x1 y1 x2 y2 {x y}} or {wire LAYER x1 y1 x2 y2}
proc wire_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}$box [$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] {*}$box]
      }
    }
  }
  return $shapes
}

# Length and item count of a net's wire, to show that a held net kept its wire
proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}

# A sink is disconnected and connected again so that the incremental global router takes the
# net up, and the wire goes.
proc route_again {net} {
  set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {$sink ne ""} {
    $sink disconnect
    $sink connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Held nets as fixed shapes
#
# Given a routed database, the router takes every guide, sweeps the whole die in each pass and
# rips up wired nets next to any marker it finds, where it then stops on a pin without an
# access point (DRT-1231). Every unchanged net is therefore shown to it as a special net, with
# copies of its shapes as special wires, so that only the changed nets are routed. The nets'
# own wires are detached meanwhile, since the router clears the wire of every net it reads, and
# the copies are removed afterwards. The held nets' cell pins are disconnected meanwhile too,
# because the router crashes while it writes access points for the pins of a special signal net
# (SIGSEGV in dbITerm::setAccessPoint).
proc hold_as_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    lassign $shape kind object x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}[lindex $shape 6] COREWIRE
    } else {
      set direction [expr {$x2 - $x1 > $y2 - $y1 ? 1 : 2}]
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 COREWIRE $direction
    }
  }
  $net setSpecial
  set wire [$net getWire]
  $wire detach
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  return [list $wire $iterms]
}

# The router reads a special net's guides too, and stops on those whose pins it gave no
# access point (DRT-0218), so the held nets' guides are set aside until routing is done.
proc set_guides_aside {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested connected jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $connected
    $restored setIsJumper $jumper
  }
}

# Detailed routing of the nets without a wire, every wired net held. Returns the router's
# violation count and the nets routed. A violation against a held wire cannot be mended by
# more iterations, so the caller routes the nets that it names again instead.
proc route_changed {block drc_report} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend changed $net
    }
  }
  utl::info FLW 816 "eco_route: [llength $changed] nets to route: [lmap net $changed {$net getName}]"

  set held {}
  set held_pins [dict create]
  set guides_aside [dict create]
  set wires_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wires_before $net [net_wire $net]
      dict set held_pins $net [hold_as_special $net]
      dict set guides_aside $net [set_guides_aside $net]
      lappend held $net
    }
  }
  utl::info FLW 817 "eco_route: [llength $held] nets held as special"

  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 818 "eco_route: detailed route left $violations violations"

  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lassign [dict get $held_pins $net] wire iterms
    $wire attach $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    restore_guides $net [dict get $guides_aside $net]
  }

  # held wires unchanged, changed nets wired
  set moved {}
  foreach net $held {
    if {[dict get $wires_before $net] ne [net_wire $net]} {
      lappend moved [$net getName]
    }
  }
  if {[llength $moved]} {
    utl::error FLW 819 "eco_route: [llength $moved] held nets changed in routing: [lrange $moved 0 9]"
  }
  set open [lmap net $changed {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {![$block designIsRouted 1]} {
    lappend open "(unrouted nets in the block)"
  }
  if {[llength $open]} {
    utl::error FLW 820 "eco_route: unrouted: $open"
  }
  return [list $violations [lmap net $changed {$net getName}]]
}

# End of an ECO on a routed database: the changed nets are routed with every other net held,
# every net that was not routed again must keep its wire, the cells held meanwhile are freed,
# the fillers go back, and the figures go to figures_file for the repair rounds. Returns the
# router's violation count and the nets routed.
proc finish_eco {block wires_before locked new_insts figures_file} {
  global_route -end_incremental
  lassign [route_changed $block $::env(REPORTS_DIR)/6_0_eco_drc.rpt] violations routed
  set routed [lsort -unique $routed]

  set changed_wires {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $routed || ![dict exists $wires_before $name]} {
      continue
    }
    if {[dict get $wires_before $name] ne [net_wire $net]} {
      lappend changed_wires $name
    }
  }
  if {[llength $changed_wires]} {
    utl::error FLW 826 "eco_route: [llength $changed_wires] nets not routed again changed their wires: [lrange $changed_wires 0 9]"
  }

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set figures [open $figures_file w]
  puts $figures "new_cells [llength $new_insts]"
  puts $figures "nets_routed [llength $routed]"
  puts $figures "router_violations $violations"
  puts $figures "new [lsort [lmap inst $new_insts {$inst getName}]]"
  puts $figures "routed $routed"
  close $figures
  return [list $violations $routed]
}
