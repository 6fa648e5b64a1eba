# One step of a repair round on a routed database after an ECO, in a session of its own
#
# The router holds the other nets as special and does not see the corner spacing to their
# wires, which sign-off's checker found four times in run trona_dpd_eco_11. So the checker
# runs over the routed nets' area (ECO_REPAIR_STEP = check), and the nets of each violation
# that involves a routed net, held ones too, are then routed again together on their guides
# (ECO_REPAIR_STEP = route). A second detailed route in the session of the first read stale
# data and left 1,980 violations (run trona_dpd_eco_13), hence a session for each step.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(COMMON_FLOW)/eco_route.tcl
set block [ord::get_db_block]
set figures_file $::env(REPORTS_DIR)/6_0_eco_figures.txt
set named_file $::env(REPORTS_DIR)/6_0_eco_repair_nets.txt

set figures [dict create]
set file [open $figures_file]
foreach line [split [read $file] "\n"] {
  if {[llength $line]} {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
set routed [dict get $figures routed]

if {$::env(ECO_REPAIR_STEP) eq "check"} {
  set area ""
  foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    lassign [expr {$area eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : $area}] x1 y1 x2 y2
    set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  lassign $area x1 y1 x2 y2
  set report $::env(REPORTS_DIR)/6_0_eco_check.rpt
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
                         [expr {$y2 + $margin}]] -output_file $report

  set named {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![string match *srcs:* $line]} {
      continue
    }
    set names [lmap {- name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    foreach name $names {
      if {$name in $routed} {
        foreach other $names {
          set net [$block findNet $other]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend named $other
          }
        }
        break
      }
    }
  }
  close $file
  set named [lsort -unique $named]
  set file [open $named_file w]
  puts $file $named
  close $file
  utl::info FLW 860 "eco_repair: [llength $named] nets in violations of the routed nets: $named"
  exit
}

set file [open $named_file]
set named [read -nonewline $file]
close $file
foreach name $named {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [route_changed $block $::env(REPORTS_DIR)/6_0_eco_drc.rpt] violations more
utl::info FLW 861 "eco_repair: [llength $more] nets routed again, $violations violations left"
dict set figures routed [lsort -unique [concat $routed $more]]
dict set figures nets_routed [llength [dict get $figures routed]]
dict set figures router_violations $violations
set file [open $figures_file w]
dict for {key value} $figures {
  puts $file "$key $value"
}
close $file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
