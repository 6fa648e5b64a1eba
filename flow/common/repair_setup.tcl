# Setup repair after repair_design, ahead of legalization
#
# Hold is left for after the clock tree, since with ideal clocks it would pad paths that the
# tree changes anyway.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1
