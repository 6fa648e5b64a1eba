run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,utilization %,note
dpd_phase_place_1,2026-12-23,uncommitted before 96a9841,dpd_phase,3_place,33.8,0,not measured,not routed,not routed,28024,4983,47.4,outline 139.968 x 76.68 um too loose; WNS from repair before legalization
dpd_phase_place_2,2026-12-23,uncommitted before 2ffe0f9,dpd_phase,3_place,35.9,0,-9.9,not routed,not routed,20855,4550,49.2,SLVT 51.9% over the 28% limit; 1798 supply pins of new buffers open
dpd_phase_place_3,2026-12-23,2ffe0f9,dpd_phase,3_place,17.6,0,-9.4,not routed,not routed,20921,4562,49.4,SLVT 0%; all placed and floorplan checks pass; func mode WNS 103.2
