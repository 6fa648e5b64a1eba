# Fast-corner hold of the closest endpoints on the extracted final database, for the shift from
# global route to extraction (make top-hold-shift). Run by ORFS's run target with CORNERS=fast,
# since with several corners in one session a clock's latency at the fast corner takes delays
# of the slow one.
#
#   HOLD_DB     routed database           HOLD_SPEF  its extraction
#   HOLD_SDC    the flow's constraints    HOLD_CSV   endpoint,slack_ps, written at the end only
#
# The file is written under another name and renamed when complete, so a run that stops leaves
# no table behind it.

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

set partial $::env(HOLD_CSV).partial
set hold_file [open $partial w]
puts $hold_file "endpoint,slack_ps"
set count 0
foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max 50] {
  puts $hold_file "[get_full_name [$path pin]],[format %.2f [sta::time_sta_ui [$path slack]]]"
  incr count
}
close $hold_file
if {!$count} {
  utl::error FLW 824 "extracted_hold: no endpoint within 50 ps of hold at $corner"
}
file rename -force $partial $::env(HOLD_CSV)
utl::info FLW 825 "extracted_hold: $count endpoints at $corner in $::env(HOLD_CSV)"
