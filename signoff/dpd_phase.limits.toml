# Trona-DPD phase partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # a ceiling on growth, twice the planned 24,000; the planned size stands in the specification

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.868

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

# outline set at RTL freeze by 53% utilization on the final database
[[goal]]
figure = "die_area_um2"
min = 9000
max = 9150
