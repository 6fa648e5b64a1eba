include = "signoff/trona_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trona_dpd/results/asap7/trona_dpd/base/1_2_yosys.v"
odb = "build/trona_dpd/results/asap7/trona_dpd/base/6_final.odb"
gds = "build/trona_dpd/results/asap7/trona_dpd/base/6_final.gds"

# the partition, hardened once and placed four times
[[macro]]
name = "dpd_phase"
lef = "build/dpd_phase/views/dpd_phase.lef"
gds = "build/dpd_phase/results/asap7/dpd_phase/base/6_final.gds"
lib = { slow = "build/dpd_phase/views/dpd_phase_slow.lib", fast = "build/dpd_phase/views/dpd_phase_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trona_dpd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trona_dpd/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trona_dpd/mbist.sdc"]

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with the outputs tied low"
