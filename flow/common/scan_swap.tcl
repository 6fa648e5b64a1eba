# Scan flop swap
#
# scan_replace does not handle the ASAP7 library, so every DFFHQNx<n> becomes SDFHx<n> of the
# same threshold flavour by hand. Both have only QN and the same function with SE low, so D,
# CLK and QN move across unchanged, and SI stays open until the chains are stitched after
# placement. Flops with an asynchronous set or reset have no scan twin in the kit and are left
# alone, which also keeps reset synchronizers off the chains.

set scan_enable_port test_se
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set scan_enable_port $::env(SCAN_ENABLE_PORT)
}

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  utl::error FLW 101 "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(.+)$} $master_name -> drive flavour]} {
    if {[regexp {^DFF} $master_name]} {
      lappend skipped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 102 "scan_swap: no scan twin SDFH${drive}_${flavour} for [$inst getName]"
  }

  # Keep the name, the nets and any placement
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 103 "scan_swap: no DFFHQN flop found"
}
utl::info FLW 104 "scan_swap: $swapped flops swapped to SDFH, SE on $scan_enable_port"
foreach entry $skipped {
  utl::info FLW 105 "scan_swap: left without scan: $entry"
}
