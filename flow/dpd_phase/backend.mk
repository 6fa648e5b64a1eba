# dpd_phase after placement, ORFS design configuration
#
# The clock tree, routing and finishing stages read this file, which adds their settings to
# config.mk. Synthesis hashes config.mk, so a tree or routing setting never reruns the front end.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PHASE_FLOW)/cts.mk
include $(PHASE_FLOW)/route.mk
