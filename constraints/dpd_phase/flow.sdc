# dpd_phase, implementation flow: test pins free so that every mode is repaired at once
set dpd_mode flow
source constraints/dpd_phase/dpd_phase.sdc
