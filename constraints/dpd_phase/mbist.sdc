# dpd_phase in mbist mode
set dpd_mode mbist
source constraints/dpd_phase/dpd_phase.sdc
