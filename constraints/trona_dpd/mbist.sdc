# trona_dpd, mbist mode
set trona_dpd_mode mbist
set clk_period 868
source constraints/trona_dpd/trona_dpd.sdc
