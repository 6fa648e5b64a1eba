# dpd_phase in shift mode
set dpd_mode shift
source constraints/dpd_phase/dpd_phase.sdc
