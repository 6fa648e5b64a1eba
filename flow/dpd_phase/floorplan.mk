# Floorplan: outline, macros, taps, grid and pins
#
# The outline gives the specification's 53% utilization on the final database of
# dpd_phase_route_2 (Trona-DPD specification, section Floorplan).
# Both sizes are multiples of 0.432 um in x and of two rows in y, so that the MX copies at
# the top keep the row pattern and the routing grid.
export DIE_AREA = 0 0 139.968 64.8
export CORE_AREA = 0.432 0.54 139.536 64.26
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(PHASE_FLOW)/floorplan.tcl
export PDN_TCL = $(PHASE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PHASE_FLOW)/pins.tcl
