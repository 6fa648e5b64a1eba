name,figure,value
dpd_phase,bench_commit_cycles,216
dpd_phase,bench_latency_cycles,13
dpd_phase,bench_mbist_cycles,3242
dpd_phase,bench_out_samples_per_kcycle,4000
dpd_phase,cell_area_um2,3221.57
dpd_phase,core_area_um2,8863.71
dpd_phase,die_area_um2,9069.93
dpd_phase,excepted_endpoints,0
dpd_phase,exceptions,3
dpd_phase,hold_slack_ns,0.009349
dpd_phase,period_ns,0.868
dpd_phase,power_mw,49.811
dpd_phase,setup_slack_ns,0.071264
dpd_phase,synth_cells,24110
dpd_phase,timed_endpoints,12936
dpd_phase,wire_length_um,107164
trona_dpd,bench_commit_cycles,216
trona_dpd,bench_latency_cycles,13
trona_dpd,bench_mbist_cycles,3242
trona_dpd,bench_out_samples_per_kcycle,4000
trona_dpd,cell_area_um2,1670.97
trona_dpd,core_area_um2,58143.9
trona_dpd,die_area_um2,58236
trona_dpd,excepted_endpoints,1410
trona_dpd,exceptions,15
trona_dpd,hold_slack_ns,0.002032
trona_dpd,max_delays_ns,10.868
trona_dpd,period_ns,0.868
trona_dpd,power_mw,221.676
trona_dpd,setup_slack_ns,0.05278
trona_dpd,synth_cells,8658
trona_dpd,timed_endpoints,16948
trona_dpd,wire_length_um,253705
trona_dpd-capture_on_commit,bench_commit_cycles,216
trona_dpd-capture_on_commit,bench_latency_cycles,13
trona_dpd-capture_on_commit,bench_mbist_cycles,3242
trona_dpd-capture_on_commit,bench_out_samples_per_kcycle,4000
trona_dpd-capture_on_commit,cell_area_um2,1849.37
trona_dpd-capture_on_commit,core_area_um2,58143.9
trona_dpd-capture_on_commit,die_area_um2,58236
trona_dpd-capture_on_commit,excepted_endpoints,1400
trona_dpd-capture_on_commit,exceptions,15
trona_dpd-capture_on_commit,hold_slack_ns,0.007132
trona_dpd-capture_on_commit,max_delays_ns,10.868
trona_dpd-capture_on_commit,period_ns,0.868
trona_dpd-capture_on_commit,power_mw,221.693
trona_dpd-capture_on_commit,setup_slack_ns,0.021785
trona_dpd-capture_on_commit,synth_cells,8698
trona_dpd-capture_on_commit,timed_endpoints,16903
trona_dpd-capture_on_commit,wire_length_um,255833
