# Abstract and timing view of a placed level, one corner a session
#
# With both corners loaded, the fast view takes the slow clock-to-output, which hides hold
# misses at the top. The make target therefore calls this once for each corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set name [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
