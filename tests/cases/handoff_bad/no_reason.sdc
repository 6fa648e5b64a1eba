# handoff_case constraints with one exception that has no written reason
source tests/cases/handoff_bad/source.sdc

set_false_path -setup -from [get_ports d] -to [get_pins first_flop/D]
