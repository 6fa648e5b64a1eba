# trona_dpd, scan shift mode
set trona_dpd_mode shift
set clk_period 10000
source constraints/trona_dpd/trona_dpd.sdc
