include = ["signoff/trona_dpd.limits.toml", "signoff/trona_dpd_common.toml"]
name = "trona_dpd-capture_on_commit"
design = "eco/capture_on_commit/design.json"
patience = 4

# the routed top of release 1.2 with the capture-on-commit ECO; the synthesized netlist is the
# patched RTL's
[files]
synth = "build/trona_dpd/results/asap7/trona_dpd/capture_on_commit/1_2_yosys.v"
odb = "build/trona_dpd/results/asap7/trona_dpd/capture_on_commit/6_final.odb"
gds = "build/trona_dpd/results/asap7/trona_dpd/capture_on_commit/6_final.gds"

[frozen]
start = "build/trona_dpd/results/asap7/trona_dpd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a late change to the released top: every cell of release 1.2 stays where it is, with its pins, clock tree and top power grid"
