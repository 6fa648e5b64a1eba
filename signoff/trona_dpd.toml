include = ["signoff/trona_dpd.limits.toml", "signoff/trona_dpd_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/trona_dpd/results/asap7/trona_dpd/base/1_2_yosys.v"
odb = "build/trona_dpd/results/asap7/trona_dpd/base/6_final.odb"
gds = "build/trona_dpd/results/asap7/trona_dpd/base/6_final.gds"
