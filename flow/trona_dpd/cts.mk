# Clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export TOP_SDC_FILE = $(SDC_FILE)

# The capture and staging macros run ahead of the registers, as the partition's tables do.
export MACRO_CLOCK_LEAD = 40

# Partitions on the clock root, with delay ahead of the register tree as far as their own
# trees call for
export CTS_BALANCE_TCL = $(TOP_FLOW_DIR)/cts_balance.tcl
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export PHASE_CLOCK_SPAN = 80
export PHASE_CLOCK_LATENCY = $(shell cat $(PHASE_VIEWS)/dpd_phase_slow_latency.txt $(PHASE_VIEWS)/dpd_phase_fast_latency.txt | awk '{print $$2, $$(NF-1)}')

# Hold is repaired once, at global route, after the port registers' and partitions' clocks
# have moved there. A margin of minus one period leaves it alone after the tree.
export HOLD_SLACK_MARGIN = -868

# Leaf buffers beside their loads, and a buffer of its own for a clock sink whose slew the
# tree leaves over 45 ps at the slow corner (sign-off allows 60 ps at the typical corner)
export CTS_PREPARE_TCL = $(TOP_FLOW_DIR)/clock_leaves.tcl
export LEAF_MOVE_DISTANCE = 20
export CLOCK_SINK_SLEW = 45
export CLOCK_SINK_BUFFER = BUFx4_ASAP7_75t_L

# Port registers within 15 ps of the mean register arrival at the slow and fast corners,
# against the 5% of the period (43.4 ps) that sign-off allows, on buffers of their own
export PORT_CLOCK_LIMIT = 15
export PORT_CLOCK_ROUNDS = 8
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PORT_CLOCK_DRIVER = BUFx12_ASAP7_75t_L
export PORT_CLOCK_SPAN = 50

# Smaller leaf clusters: with the defaults the gated capture registers saw 75 ps of clock slew
# at the typical corner, over the 60 ps limit (run trona_dpd_signoff_1).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 30
