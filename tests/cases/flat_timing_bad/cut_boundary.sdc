# Cuts every path out of u_phase2, so the copy has no outward boundary figure
set_false_path -through [get_pins {u_phase2/out_* u_phase2/test_so* u_phase2/mbist_fail*}]
