# trona_dpd setup repair after detailed placement, kept in 3_place.odb for the clock tree

log_cmd estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
log_cmd estimate_parasitics -placement
report_metrics 3 "place repair" true false
