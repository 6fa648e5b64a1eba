# trona_dpd, func mode
set trona_dpd_mode func
set clk_period 868
source constraints/trona_dpd/trona_dpd.sdc
