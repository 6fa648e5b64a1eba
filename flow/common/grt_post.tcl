# Figures at global route, on its own parasitics
set ::env(REPORT_LABEL) grt
source $::env(COMMON_FLOW)/report_corners.tcl
