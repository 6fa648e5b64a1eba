# Parasitics of one level for the hand-off, from its final database
#
# Sign-off extracts each level at SS (max RC), TT (nominal) and FF (min RC), and on ASAP7 all
# three take the platform's one rule set (rcx_patterns.rules, model 0). We therefore extract once
# and write the same parasitics under each corner's name.

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# Via resistance
#
# The rules hold no via resistance, and neither does the kit's technology LEF. The kit gives it
# in setRC.tcl (kohm a cut), which the extractor does not read, so each cut layer gets it here.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $rc_file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "handoff: setRC.tcl names via layer $name, which the technology lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {!$cuts} {
  error "handoff: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "handoff: $cuts via layers take the resistance of setRC.tcl"

# Extraction
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)

set first [lindex $::env(HANDOFF_SPEF) 0]
write_spef $first
foreach spef [lrange $::env(HANDOFF_SPEF) 1 end] {
  file copy -force $first $spef
}
puts "handoff: $design parasitics in [join $::env(HANDOFF_SPEF) {, }]"
