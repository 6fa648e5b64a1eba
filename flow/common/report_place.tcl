# Timing, area and threshold mix of the placed database, at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack by corner
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format summary -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format summary -group_path_count 1 -digits 1
}
report_tns -digits 1
report_tns -min -digits 1

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Cells and thresholds
report_design_area
set cells 0
set flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential]} {
    incr flops
  }
}
puts [format "cells %d, sequential %d, SLVT %d (%.1f%%)" $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]
