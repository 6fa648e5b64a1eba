# Flow settings with wrong values for the top floorplan checks
export PLATFORM = asap7
export DESIGN_NAME = trona_dpd
export DIE_AREA = 0 0 320
export MAX_ROUTING_LAYER = M9
export TOP_SCAN_CHAINS = 4
