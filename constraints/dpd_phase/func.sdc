# dpd_phase in func mode
set dpd_mode func
source constraints/dpd_phase/dpd_phase.sdc
