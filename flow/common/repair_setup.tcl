# Setup repair after repair_design, ahead of legalization

# The stock flow leaves setup repair to the clock tree stage. We repair here as well so that
# placement is judged with the datapath already sized, and the tree stage starts near closure.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

# Port and repair buffers are created after the floorplan's supply connection
global_connect
