# trona_dpd constraints of the flow's repair after the clock tree
source $::env(TOP_SDC_FILE)

# Flat timing read the hold of paths into u_phase0 15.8 ps worse at the fast corner than the
# top's timing on the partition's views (tap_sample_prev[33]: -7.8 ps flat against +8.0 ps,
# trona_dpd_flat_5). The repair therefore asks 12 ps more of the paths into each partition. On
# a pin this replaces the clock's own uncertainty, so the setup figure is given again.
set_clock_uncertainty -setup 26 [get_pins u_phase*/clk]
set_clock_uncertainty -hold 20 [get_pins u_phase*/clk]
