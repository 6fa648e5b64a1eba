# trona_dpd placement figures, run through the flow's run target on 3_place.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack by corner
foreach corner {slow fast} {
  set setup [sta::worst_slack -scene $corner -max]
  set tns [sta::total_negative_slack -scene $corner -max]
  set hold [sta::worst_slack -scene $corner -min]
  set hold_tns [sta::total_negative_slack -scene $corner -min]
  puts [format "slack %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
    $corner $setup $tns $hold $hold_tns]
}

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths by interface: inside the top, sample ports, into and out of the partitions
set partitions [get_cells -filter "ref_name == dpd_phase" *]
set own [all_registers -edge_triggered]
report_checks -path_delay max -scenes slow -from $own -to $own -group_path_count 3 \
  -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay max -scenes slow -from [get_ports in_*] -digits 1
report_checks -path_delay max -scenes slow -to [get_ports out_*] -digits 1
report_checks -path_delay max -scenes slow -to $partitions -digits 1
report_checks -path_delay max -scenes slow -from $partitions -digits 1

# Logic depth
report_logic_depth_histogram -num_bins 8 -exclude_buffers -exclude_inverters

# Cells and area
set cells 0
set flops 0
set latches 0
set buffers 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  switch -glob [$master getName] {
    SDF* - DFF* { incr flops }
    DLL* - DHL* { incr latches }
    BUF* { incr buffers }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "cells $cells (flops $flops, lockup latches $latches, buffers $buffers)"
puts [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
