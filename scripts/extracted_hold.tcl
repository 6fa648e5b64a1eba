# Fast-corner hold of the closest endpoints on the extracted final database, for the shift from
# global route to extraction (make top-hold-shift). Run by ORFS's run target with CORNERS=fast,
# since with several corners in one session a clock's latency at the fast corner takes delays
# of the slow one.
#
#   HOLD_DB     routed database           HOLD_SPEF  its extraction
#   HOLD_SDC    the flow's constraints    HOLD_CSV   endpoint,slack_ps

foreach name {HOLD_DB HOLD_SDC HOLD_SPEF HOLD_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 821 "extracted_hold: $name is not set"
  }
}
file delete $::env(HOLD_CSV)
foreach name {HOLD_DB HOLD_SDC HOLD_SPEF} {
  if {![file readable $::env($name)]} {
    utl::error FLW 822 "extracted_hold: $name $::env($name) is missing"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 823 "extracted_hold: one corner a session, not {$::env(CORNERS)}"
}
source $::env(SCRIPTS_DIR)/util.tcl
# read_liberty.tcl unsets a variable named corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(HOLD_SPEF)

source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set count [write_hold_table $::env(HOLD_CSV) $corner]
utl::info FLW 825 "extracted_hold: $count endpoints at $corner in $::env(HOLD_CSV)"
