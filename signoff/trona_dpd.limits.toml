# Trona-DPD top: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # a ceiling on growth, twice the estimated 17,000 of its own; the planned size stands in the specification

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram_256x128 = 2.0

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

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0

# sample input from the adjacent neighbour
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.347]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# DAC interface across the die
[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.434]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# four samples every core cycle, from the workload run
[[goal]]
figure = "bench_out_samples_per_kcycle"
min = 4000

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_commit_cycles"
max = 256

[[goal]]
figure = "bench_mbist_cycles"
max = 40000

# outline that follows from the partition's 53% outline, the spine and 2:1
[[goal]]
figure = "die_area_um2"
max = 58500
