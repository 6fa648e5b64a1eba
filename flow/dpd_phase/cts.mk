# Clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl

# The stock repair after the tree would run with port budgets from ideal clocks. Repair runs in
# cts_post.tcl instead, after the flow SDC is read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Macro clocks run ahead of the register leaves, which gives the table inputs most of the
# 50 ps hold that the macro's Liberty asks for.
export MACRO_CLOCK_LEAD = 40

# Hold is 4 to 6 ps worse in the flat top than in the partition alone.
export HOLD_SLACK_MARGIN = 10
