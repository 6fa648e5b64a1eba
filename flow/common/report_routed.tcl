# Routed figures on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)

# The kit has one set of extraction rules. Each corner reads the SPEF on its own, because a
# single read leaves the fast corner's hold a few ps off.
set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_DB)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::env(REPORT_LABEL) [file rootname $::env(REPORT_DB)]
source $::env(COMMON_FLOW)/report_corners.tcl
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -digits 1
