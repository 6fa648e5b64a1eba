# trona_dpd constraints of the flow's repair after the clock tree
source $::env(TOP_SDC_FILE)
