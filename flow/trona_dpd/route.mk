# Global and detailed routing on M2 to M7, clocks from M4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_port_clocks.tcl

# The stock repair after global routing is skipped, because its hold buffers would be chosen
# against clocks that the stage then moves. grt_port_clocks.tcl repairs slew and load before
# the clocks move and setup and hold after.
export SKIP_INCREMENTAL_REPAIR = 1

# Partition registers within 12 ps of the top's at the slow corner on global routes, and the
# port registers' taps chosen again in a second pass if any stands off after the first
export PHASE_LAG_LIMIT = 12
export PHASE_LAG_ROUNDS = 16
export PORT_CLOCK_PASSES = 2

# Repair at global route keeps slew 35% under the limits: two broadcast nets that it passed
# at a 20% margin came out of extraction at 0.341 and 0.324 ns against 0.32 (place3788 and
# place3858, run trona_dpd_signoff_2), a third over its estimate.
export SLEW_MARGIN = 35

# Finishing: the partitions' layout goes into the top's GDS, and the platform gives M8 and M9
# no resistance, which stops the final report's drop analysis.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/dpd_phase/results/asap7/dpd_phase/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
