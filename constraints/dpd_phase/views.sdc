# dpd_phase timing views for the top
set dpd_mode flow
# write_timing_model counts an input's driving cell into every arc, the clock's too, so the
# views are written without drivers. The top supplies its own.
set dpd_port_drivers 0
source constraints/dpd_phase/dpd_phase.sdc

# write_timing_model keeps the output load in the clock-to-output delays (12 ps at the fast
# corner), and the top adds its own wires and pins on top of it, so the views have none.
set_load 0 [all_outputs]
