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
lib = { slow = "build/dpd_phase/views/dpd_phase_slow.lib", typical = "build/dpd_phase/views/dpd_phase_typical.lib", fast = "build/dpd_phase/views/dpd_phase_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the locked budgets of the sample and APB ports, held in scan shift too
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.347]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.434]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chain ends: a fifth of the core clock's period outside the block
[[timing.port]]
name = "test_si*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1736]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_so*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.1736]
load_ff = 10

[[timing.port]]
name = "test_si*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_so*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# clocks, resets and static mode pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "low-transparent lockup latch where top chain 0 passes from pclk to clk flops; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored (interface, APB slave)"

# clock domain crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_core_regs.acknowledge", "u_core_regs.irq"]
reason = "four-phase request and acknowledge between the APB slave and the core registers, and the interrupt, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "core reset asserted asynchronously and released through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_pclk.meta"]
reason = "the APB slave reads the core reset as data, so it takes both edges through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.held", "u_apb_reset.meta"]
reason = "APB reset asserted asynchronously and released through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_addr"]
to = ["u_core_regs.write", "u_core_regs.wdata", "u_core_regs.addr"]
reason = "held from before the request rises until the acknowledge returns; the core takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_rdata"]
to = ["u_apb_slave.pslverr", "u_apb_slave.prdata"]
reason = "held from before the acknowledge rises until the request falls; the APB slave takes them on the synchronised acknowledge"

# The top's own cells, hold buffers included, once the hold margins were derived again for
# release 1.4 (1,849.4 um2 in release 1.3). This goal is the project's, not the specification's.
[[goal]]
figure = "cell_area_um2"
max = 1700

# Supply feed: a 16.0 um pad of each net every 50.0 um in x and y, centred on the die, as a
# model of the chip grid above the block (specification, Power and IR drop). Each pad feeds
# the net's M9 straps under it at points 2.0 um apart. Written by scripts/power_sources.tcl.
[power]
sources.VDD = [
  ["M9", 39.500, 27.320],
  ["M9", 39.500, 29.320],
  ["M9", 39.500, 31.320],
  ["M9", 39.500, 33.320],
  ["M9", 39.500, 35.320],
  ["M9", 39.500, 37.320],
  ["M9", 39.500, 39.320],
  ["M9", 39.500, 41.320],
  ["M9", 39.500, 43.320],
  ["M9", 44.500, 27.320],
  ["M9", 44.500, 29.320],
  ["M9", 44.500, 31.320],
  ["M9", 44.500, 33.320],
  ["M9", 44.500, 35.320],
  ["M9", 44.500, 37.320],
  ["M9", 44.500, 39.320],
  ["M9", 44.500, 41.320],
  ["M9", 44.500, 43.320],
  ["M9", 49.500, 27.320],
  ["M9", 49.500, 29.320],
  ["M9", 49.500, 31.320],
  ["M9", 49.500, 33.320],
  ["M9", 49.500, 35.320],
  ["M9", 49.500, 37.320],
  ["M9", 49.500, 39.320],
  ["M9", 49.500, 41.320],
  ["M9", 49.500, 43.320],
  ["M9", 39.500, 77.320],
  ["M9", 39.500, 79.320],
  ["M9", 39.500, 81.320],
  ["M9", 39.500, 83.320],
  ["M9", 39.500, 85.320],
  ["M9", 39.500, 87.320],
  ["M9", 39.500, 89.320],
  ["M9", 39.500, 91.320],
  ["M9", 39.500, 93.320],
  ["M9", 44.500, 77.320],
  ["M9", 44.500, 79.320],
  ["M9", 44.500, 81.320],
  ["M9", 44.500, 83.320],
  ["M9", 44.500, 85.320],
  ["M9", 44.500, 87.320],
  ["M9", 44.500, 89.320],
  ["M9", 44.500, 91.320],
  ["M9", 44.500, 93.320],
  ["M9", 49.500, 77.320],
  ["M9", 49.500, 79.320],
  ["M9", 49.500, 81.320],
  ["M9", 49.500, 83.320],
  ["M9", 49.500, 85.320],
  ["M9", 49.500, 87.320],
  ["M9", 49.500, 89.320],
  ["M9", 49.500, 91.320],
  ["M9", 49.500, 93.320],
  ["M9", 39.500, 127.320],
  ["M9", 39.500, 129.320],
  ["M9", 39.500, 131.320],
  ["M9", 39.500, 133.320],
  ["M9", 39.500, 135.320],
  ["M9", 39.500, 137.320],
  ["M9", 39.500, 139.320],
  ["M9", 39.500, 141.320],
  ["M9", 39.500, 143.320],
  ["M9", 44.500, 127.320],
  ["M9", 44.500, 129.320],
  ["M9", 44.500, 131.320],
  ["M9", 44.500, 133.320],
  ["M9", 44.500, 135.320],
  ["M9", 44.500, 137.320],
  ["M9", 44.500, 139.320],
  ["M9", 44.500, 141.320],
  ["M9", 44.500, 143.320],
  ["M9", 49.500, 127.320],
  ["M9", 49.500, 129.320],
  ["M9", 49.500, 131.320],
  ["M9", 49.500, 133.320],
  ["M9", 49.500, 135.320],
  ["M9", 49.500, 137.320],
  ["M9", 49.500, 139.320],
  ["M9", 49.500, 141.320],
  ["M9", 49.500, 143.320],
  ["M9", 89.500, 27.320],
  ["M9", 89.500, 29.320],
  ["M9", 89.500, 31.320],
  ["M9", 89.500, 33.320],
  ["M9", 89.500, 35.320],
  ["M9", 89.500, 37.320],
  ["M9", 89.500, 39.320],
  ["M9", 89.500, 41.320],
  ["M9", 89.500, 43.320],
  ["M9", 94.500, 27.320],
  ["M9", 94.500, 29.320],
  ["M9", 94.500, 31.320],
  ["M9", 94.500, 33.320],
  ["M9", 94.500, 35.320],
  ["M9", 94.500, 37.320],
  ["M9", 94.500, 39.320],
  ["M9", 94.500, 41.320],
  ["M9", 94.500, 43.320],
  ["M9", 99.500, 27.320],
  ["M9", 99.500, 29.320],
  ["M9", 99.500, 31.320],
  ["M9", 99.500, 33.320],
  ["M9", 99.500, 35.320],
  ["M9", 99.500, 37.320],
  ["M9", 99.500, 39.320],
  ["M9", 99.500, 41.320],
  ["M9", 99.500, 43.320],
  ["M9", 89.500, 77.320],
  ["M9", 89.500, 79.320],
  ["M9", 89.500, 81.320],
  ["M9", 89.500, 83.320],
  ["M9", 89.500, 85.320],
  ["M9", 89.500, 87.320],
  ["M9", 89.500, 89.320],
  ["M9", 89.500, 91.320],
  ["M9", 89.500, 93.320],
  ["M9", 94.500, 77.320],
  ["M9", 94.500, 79.320],
  ["M9", 94.500, 81.320],
  ["M9", 94.500, 83.320],
  ["M9", 94.500, 85.320],
  ["M9", 94.500, 87.320],
  ["M9", 94.500, 89.320],
  ["M9", 94.500, 91.320],
  ["M9", 94.500, 93.320],
  ["M9", 99.500, 77.320],
  ["M9", 99.500, 79.320],
  ["M9", 99.500, 81.320],
  ["M9", 99.500, 83.320],
  ["M9", 99.500, 85.320],
  ["M9", 99.500, 87.320],
  ["M9", 99.500, 89.320],
  ["M9", 99.500, 91.320],
  ["M9", 99.500, 93.320],
  ["M9", 89.500, 127.320],
  ["M9", 89.500, 129.320],
  ["M9", 89.500, 131.320],
  ["M9", 89.500, 133.320],
  ["M9", 89.500, 135.320],
  ["M9", 89.500, 137.320],
  ["M9", 89.500, 139.320],
  ["M9", 89.500, 141.320],
  ["M9", 89.500, 143.320],
  ["M9", 94.500, 127.320],
  ["M9", 94.500, 129.320],
  ["M9", 94.500, 131.320],
  ["M9", 94.500, 133.320],
  ["M9", 94.500, 135.320],
  ["M9", 94.500, 137.320],
  ["M9", 94.500, 139.320],
  ["M9", 94.500, 141.320],
  ["M9", 94.500, 143.320],
  ["M9", 99.500, 127.320],
  ["M9", 99.500, 129.320],
  ["M9", 99.500, 131.320],
  ["M9", 99.500, 133.320],
  ["M9", 99.500, 135.320],
  ["M9", 99.500, 137.320],
  ["M9", 99.500, 139.320],
  ["M9", 99.500, 141.320],
  ["M9", 99.500, 143.320],
  ["M9", 139.500, 27.320],
  ["M9", 139.500, 29.320],
  ["M9", 139.500, 31.320],
  ["M9", 139.500, 33.320],
  ["M9", 139.500, 35.320],
  ["M9", 139.500, 37.320],
  ["M9", 139.500, 39.320],
  ["M9", 139.500, 41.320],
  ["M9", 139.500, 43.320],
  ["M9", 144.500, 27.320],
  ["M9", 144.500, 29.320],
  ["M9", 144.500, 31.320],
  ["M9", 144.500, 33.320],
  ["M9", 144.500, 35.320],
  ["M9", 144.500, 37.320],
  ["M9", 144.500, 39.320],
  ["M9", 144.500, 41.320],
  ["M9", 144.500, 43.320],
  ["M9", 149.500, 27.320],
  ["M9", 149.500, 29.320],
  ["M9", 149.500, 31.320],
  ["M9", 149.500, 33.320],
  ["M9", 149.500, 35.320],
  ["M9", 149.500, 37.320],
  ["M9", 149.500, 39.320],
  ["M9", 149.500, 41.320],
  ["M9", 149.500, 43.320],
  ["M9", 139.500, 77.320],
  ["M9", 139.500, 79.320],
  ["M9", 139.500, 81.320],
  ["M9", 139.500, 83.320],
  ["M9", 139.500, 85.320],
  ["M9", 139.500, 87.320],
  ["M9", 139.500, 89.320],
  ["M9", 139.500, 91.320],
  ["M9", 139.500, 93.320],
  ["M9", 144.500, 77.320],
  ["M9", 144.500, 79.320],
  ["M9", 144.500, 81.320],
  ["M9", 144.500, 83.320],
  ["M9", 144.500, 85.320],
  ["M9", 144.500, 87.320],
  ["M9", 144.500, 89.320],
  ["M9", 144.500, 91.320],
  ["M9", 144.500, 93.320],
  ["M9", 149.500, 77.320],
  ["M9", 149.500, 79.320],
  ["M9", 149.500, 81.320],
  ["M9", 149.500, 83.320],
  ["M9", 149.500, 85.320],
  ["M9", 149.500, 87.320],
  ["M9", 149.500, 89.320],
  ["M9", 149.500, 91.320],
  ["M9", 149.500, 93.320],
  ["M9", 139.500, 127.320],
  ["M9", 139.500, 129.320],
  ["M9", 139.500, 131.320],
  ["M9", 139.500, 133.320],
  ["M9", 139.500, 135.320],
  ["M9", 139.500, 137.320],
  ["M9", 139.500, 139.320],
  ["M9", 139.500, 141.320],
  ["M9", 139.500, 143.320],
  ["M9", 144.500, 127.320],
  ["M9", 144.500, 129.320],
  ["M9", 144.500, 131.320],
  ["M9", 144.500, 133.320],
  ["M9", 144.500, 135.320],
  ["M9", 144.500, 137.320],
  ["M9", 144.500, 139.320],
  ["M9", 144.500, 141.320],
  ["M9", 144.500, 143.320],
  ["M9", 149.500, 127.320],
  ["M9", 149.500, 129.320],
  ["M9", 149.500, 131.320],
  ["M9", 149.500, 133.320],
  ["M9", 149.500, 135.320],
  ["M9", 149.500, 137.320],
  ["M9", 149.500, 139.320],
  ["M9", 149.500, 141.320],
  ["M9", 149.500, 143.320],
  ["M9", 189.500, 27.320],
  ["M9", 189.500, 29.320],
  ["M9", 189.500, 31.320],
  ["M9", 189.500, 33.320],
  ["M9", 189.500, 35.320],
  ["M9", 189.500, 37.320],
  ["M9", 189.500, 39.320],
  ["M9", 189.500, 41.320],
  ["M9", 189.500, 43.320],
  ["M9", 194.500, 27.320],
  ["M9", 194.500, 29.320],
  ["M9", 194.500, 31.320],
  ["M9", 194.500, 33.320],
  ["M9", 194.500, 35.320],
  ["M9", 194.500, 37.320],
  ["M9", 194.500, 39.320],
  ["M9", 194.500, 41.320],
  ["M9", 194.500, 43.320],
  ["M9", 199.500, 27.320],
  ["M9", 199.500, 29.320],
  ["M9", 199.500, 31.320],
  ["M9", 199.500, 33.320],
  ["M9", 199.500, 35.320],
  ["M9", 199.500, 37.320],
  ["M9", 199.500, 39.320],
  ["M9", 199.500, 41.320],
  ["M9", 199.500, 43.320],
  ["M9", 189.500, 77.320],
  ["M9", 189.500, 79.320],
  ["M9", 189.500, 81.320],
  ["M9", 189.500, 83.320],
  ["M9", 189.500, 85.320],
  ["M9", 189.500, 87.320],
  ["M9", 189.500, 89.320],
  ["M9", 189.500, 91.320],
  ["M9", 189.500, 93.320],
  ["M9", 194.500, 77.320],
  ["M9", 194.500, 79.320],
  ["M9", 194.500, 81.320],
  ["M9", 194.500, 83.320],
  ["M9", 194.500, 85.320],
  ["M9", 194.500, 87.320],
  ["M9", 194.500, 89.320],
  ["M9", 194.500, 91.320],
  ["M9", 194.500, 93.320],
  ["M9", 199.500, 77.320],
  ["M9", 199.500, 79.320],
  ["M9", 199.500, 81.320],
  ["M9", 199.500, 83.320],
  ["M9", 199.500, 85.320],
  ["M9", 199.500, 87.320],
  ["M9", 199.500, 89.320],
  ["M9", 199.500, 91.320],
  ["M9", 199.500, 93.320],
  ["M9", 189.500, 127.320],
  ["M9", 189.500, 129.320],
  ["M9", 189.500, 131.320],
  ["M9", 189.500, 133.320],
  ["M9", 189.500, 135.320],
  ["M9", 189.500, 137.320],
  ["M9", 189.500, 139.320],
  ["M9", 189.500, 141.320],
  ["M9", 189.500, 143.320],
  ["M9", 194.500, 127.320],
  ["M9", 194.500, 129.320],
  ["M9", 194.500, 131.320],
  ["M9", 194.500, 133.320],
  ["M9", 194.500, 135.320],
  ["M9", 194.500, 137.320],
  ["M9", 194.500, 139.320],
  ["M9", 194.500, 141.320],
  ["M9", 194.500, 143.320],
  ["M9", 199.500, 127.320],
  ["M9", 199.500, 129.320],
  ["M9", 199.500, 131.320],
  ["M9", 199.500, 133.320],
  ["M9", 199.500, 135.320],
  ["M9", 199.500, 137.320],
  ["M9", 199.500, 139.320],
  ["M9", 199.500, 141.320],
  ["M9", 199.500, 143.320],
  ["M9", 239.500, 27.320],
  ["M9", 239.500, 29.320],
  ["M9", 239.500, 31.320],
  ["M9", 239.500, 33.320],
  ["M9", 239.500, 35.320],
  ["M9", 239.500, 37.320],
  ["M9", 239.500, 39.320],
  ["M9", 239.500, 41.320],
  ["M9", 239.500, 43.320],
  ["M9", 244.500, 27.320],
  ["M9", 244.500, 29.320],
  ["M9", 244.500, 31.320],
  ["M9", 244.500, 33.320],
  ["M9", 244.500, 35.320],
  ["M9", 244.500, 37.320],
  ["M9", 244.500, 39.320],
  ["M9", 244.500, 41.320],
  ["M9", 244.500, 43.320],
  ["M9", 249.500, 27.320],
  ["M9", 249.500, 29.320],
  ["M9", 249.500, 31.320],
  ["M9", 249.500, 33.320],
  ["M9", 249.500, 35.320],
  ["M9", 249.500, 37.320],
  ["M9", 249.500, 39.320],
  ["M9", 249.500, 41.320],
  ["M9", 249.500, 43.320],
  ["M9", 239.500, 77.320],
  ["M9", 239.500, 79.320],
  ["M9", 239.500, 81.320],
  ["M9", 239.500, 83.320],
  ["M9", 239.500, 85.320],
  ["M9", 239.500, 87.320],
  ["M9", 239.500, 89.320],
  ["M9", 239.500, 91.320],
  ["M9", 239.500, 93.320],
  ["M9", 244.500, 77.320],
  ["M9", 244.500, 79.320],
  ["M9", 244.500, 81.320],
  ["M9", 244.500, 83.320],
  ["M9", 244.500, 85.320],
  ["M9", 244.500, 87.320],
  ["M9", 244.500, 89.320],
  ["M9", 244.500, 91.320],
  ["M9", 244.500, 93.320],
  ["M9", 249.500, 77.320],
  ["M9", 249.500, 79.320],
  ["M9", 249.500, 81.320],
  ["M9", 249.500, 83.320],
  ["M9", 249.500, 85.320],
  ["M9", 249.500, 87.320],
  ["M9", 249.500, 89.320],
  ["M9", 249.500, 91.320],
  ["M9", 249.500, 93.320],
  ["M9", 239.500, 127.320],
  ["M9", 239.500, 129.320],
  ["M9", 239.500, 131.320],
  ["M9", 239.500, 133.320],
  ["M9", 239.500, 135.320],
  ["M9", 239.500, 137.320],
  ["M9", 239.500, 139.320],
  ["M9", 239.500, 141.320],
  ["M9", 239.500, 143.320],
  ["M9", 244.500, 127.320],
  ["M9", 244.500, 129.320],
  ["M9", 244.500, 131.320],
  ["M9", 244.500, 133.320],
  ["M9", 244.500, 135.320],
  ["M9", 244.500, 137.320],
  ["M9", 244.500, 139.320],
  ["M9", 244.500, 141.320],
  ["M9", 244.500, 143.320],
  ["M9", 249.500, 127.320],
  ["M9", 249.500, 129.320],
  ["M9", 249.500, 131.320],
  ["M9", 249.500, 133.320],
  ["M9", 249.500, 135.320],
  ["M9", 249.500, 137.320],
  ["M9", 249.500, 139.320],
  ["M9", 249.500, 141.320],
  ["M9", 249.500, 143.320],
  ["M9", 289.500, 27.320],
  ["M9", 289.500, 29.320],
  ["M9", 289.500, 31.320],
  ["M9", 289.500, 33.320],
  ["M9", 289.500, 35.320],
  ["M9", 289.500, 37.320],
  ["M9", 289.500, 39.320],
  ["M9", 289.500, 41.320],
  ["M9", 289.500, 43.320],
  ["M9", 294.500, 27.320],
  ["M9", 294.500, 29.320],
  ["M9", 294.500, 31.320],
  ["M9", 294.500, 33.320],
  ["M9", 294.500, 35.320],
  ["M9", 294.500, 37.320],
  ["M9", 294.500, 39.320],
  ["M9", 294.500, 41.320],
  ["M9", 294.500, 43.320],
  ["M9", 299.500, 27.320],
  ["M9", 299.500, 29.320],
  ["M9", 299.500, 31.320],
  ["M9", 299.500, 33.320],
  ["M9", 299.500, 35.320],
  ["M9", 299.500, 37.320],
  ["M9", 299.500, 39.320],
  ["M9", 299.500, 41.320],
  ["M9", 299.500, 43.320],
  ["M9", 289.500, 77.320],
  ["M9", 289.500, 79.320],
  ["M9", 289.500, 81.320],
  ["M9", 289.500, 83.320],
  ["M9", 289.500, 85.320],
  ["M9", 289.500, 87.320],
  ["M9", 289.500, 89.320],
  ["M9", 289.500, 91.320],
  ["M9", 289.500, 93.320],
  ["M9", 294.500, 77.320],
  ["M9", 294.500, 79.320],
  ["M9", 294.500, 81.320],
  ["M9", 294.500, 83.320],
  ["M9", 294.500, 85.320],
  ["M9", 294.500, 87.320],
  ["M9", 294.500, 89.320],
  ["M9", 294.500, 91.320],
  ["M9", 294.500, 93.320],
  ["M9", 299.500, 77.320],
  ["M9", 299.500, 79.320],
  ["M9", 299.500, 81.320],
  ["M9", 299.500, 83.320],
  ["M9", 299.500, 85.320],
  ["M9", 299.500, 87.320],
  ["M9", 299.500, 89.320],
  ["M9", 299.500, 91.320],
  ["M9", 299.500, 93.320],
  ["M9", 289.500, 127.320],
  ["M9", 289.500, 129.320],
  ["M9", 289.500, 131.320],
  ["M9", 289.500, 133.320],
  ["M9", 289.500, 135.320],
  ["M9", 289.500, 137.320],
  ["M9", 289.500, 139.320],
  ["M9", 289.500, 141.320],
  ["M9", 289.500, 143.320],
  ["M9", 294.500, 127.320],
  ["M9", 294.500, 129.320],
  ["M9", 294.500, 131.320],
  ["M9", 294.500, 133.320],
  ["M9", 294.500, 135.320],
  ["M9", 294.500, 137.320],
  ["M9", 294.500, 139.320],
  ["M9", 294.500, 141.320],
  ["M9", 294.500, 143.320],
  ["M9", 299.500, 127.320],
  ["M9", 299.500, 129.320],
  ["M9", 299.500, 131.320],
  ["M9", 299.500, 133.320],
  ["M9", 299.500, 135.320],
  ["M9", 299.500, 137.320],
  ["M9", 299.500, 139.320],
  ["M9", 299.500, 141.320],
  ["M9", 299.500, 143.320],
]
sources.VSS = [
  ["M9", 42.500, 27.320],
  ["M9", 42.500, 29.320],
  ["M9", 42.500, 31.320],
  ["M9", 42.500, 33.320],
  ["M9", 42.500, 35.320],
  ["M9", 42.500, 37.320],
  ["M9", 42.500, 39.320],
  ["M9", 42.500, 41.320],
  ["M9", 42.500, 43.320],
  ["M9", 47.500, 27.320],
  ["M9", 47.500, 29.320],
  ["M9", 47.500, 31.320],
  ["M9", 47.500, 33.320],
  ["M9", 47.500, 35.320],
  ["M9", 47.500, 37.320],
  ["M9", 47.500, 39.320],
  ["M9", 47.500, 41.320],
  ["M9", 47.500, 43.320],
  ["M9", 52.500, 27.320],
  ["M9", 52.500, 29.320],
  ["M9", 52.500, 31.320],
  ["M9", 52.500, 33.320],
  ["M9", 52.500, 35.320],
  ["M9", 52.500, 37.320],
  ["M9", 52.500, 39.320],
  ["M9", 52.500, 41.320],
  ["M9", 52.500, 43.320],
  ["M9", 42.500, 77.320],
  ["M9", 42.500, 79.320],
  ["M9", 42.500, 81.320],
  ["M9", 42.500, 83.320],
  ["M9", 42.500, 85.320],
  ["M9", 42.500, 87.320],
  ["M9", 42.500, 89.320],
  ["M9", 42.500, 91.320],
  ["M9", 42.500, 93.320],
  ["M9", 47.500, 77.320],
  ["M9", 47.500, 79.320],
  ["M9", 47.500, 81.320],
  ["M9", 47.500, 83.320],
  ["M9", 47.500, 85.320],
  ["M9", 47.500, 87.320],
  ["M9", 47.500, 89.320],
  ["M9", 47.500, 91.320],
  ["M9", 47.500, 93.320],
  ["M9", 52.500, 77.320],
  ["M9", 52.500, 79.320],
  ["M9", 52.500, 81.320],
  ["M9", 52.500, 83.320],
  ["M9", 52.500, 85.320],
  ["M9", 52.500, 87.320],
  ["M9", 52.500, 89.320],
  ["M9", 52.500, 91.320],
  ["M9", 52.500, 93.320],
  ["M9", 42.500, 127.320],
  ["M9", 42.500, 129.320],
  ["M9", 42.500, 131.320],
  ["M9", 42.500, 133.320],
  ["M9", 42.500, 135.320],
  ["M9", 42.500, 137.320],
  ["M9", 42.500, 139.320],
  ["M9", 42.500, 141.320],
  ["M9", 42.500, 143.320],
  ["M9", 47.500, 127.320],
  ["M9", 47.500, 129.320],
  ["M9", 47.500, 131.320],
  ["M9", 47.500, 133.320],
  ["M9", 47.500, 135.320],
  ["M9", 47.500, 137.320],
  ["M9", 47.500, 139.320],
  ["M9", 47.500, 141.320],
  ["M9", 47.500, 143.320],
  ["M9", 52.500, 127.320],
  ["M9", 52.500, 129.320],
  ["M9", 52.500, 131.320],
  ["M9", 52.500, 133.320],
  ["M9", 52.500, 135.320],
  ["M9", 52.500, 137.320],
  ["M9", 52.500, 139.320],
  ["M9", 52.500, 141.320],
  ["M9", 52.500, 143.320],
  ["M9", 102.500, 27.320],
  ["M9", 102.500, 29.320],
  ["M9", 102.500, 31.320],
  ["M9", 102.500, 33.320],
  ["M9", 102.500, 35.320],
  ["M9", 102.500, 37.320],
  ["M9", 102.500, 39.320],
  ["M9", 102.500, 41.320],
  ["M9", 102.500, 43.320],
  ["M9", 92.500, 27.320],
  ["M9", 92.500, 29.320],
  ["M9", 92.500, 31.320],
  ["M9", 92.500, 33.320],
  ["M9", 92.500, 35.320],
  ["M9", 92.500, 37.320],
  ["M9", 92.500, 39.320],
  ["M9", 92.500, 41.320],
  ["M9", 92.500, 43.320],
  ["M9", 97.500, 27.320],
  ["M9", 97.500, 29.320],
  ["M9", 97.500, 31.320],
  ["M9", 97.500, 33.320],
  ["M9", 97.500, 35.320],
  ["M9", 97.500, 37.320],
  ["M9", 97.500, 39.320],
  ["M9", 97.500, 41.320],
  ["M9", 97.500, 43.320],
  ["M9", 102.500, 77.320],
  ["M9", 102.500, 79.320],
  ["M9", 102.500, 81.320],
  ["M9", 102.500, 83.320],
  ["M9", 102.500, 85.320],
  ["M9", 102.500, 87.320],
  ["M9", 102.500, 89.320],
  ["M9", 102.500, 91.320],
  ["M9", 102.500, 93.320],
  ["M9", 92.500, 77.320],
  ["M9", 92.500, 79.320],
  ["M9", 92.500, 81.320],
  ["M9", 92.500, 83.320],
  ["M9", 92.500, 85.320],
  ["M9", 92.500, 87.320],
  ["M9", 92.500, 89.320],
  ["M9", 92.500, 91.320],
  ["M9", 92.500, 93.320],
  ["M9", 97.500, 77.320],
  ["M9", 97.500, 79.320],
  ["M9", 97.500, 81.320],
  ["M9", 97.500, 83.320],
  ["M9", 97.500, 85.320],
  ["M9", 97.500, 87.320],
  ["M9", 97.500, 89.320],
  ["M9", 97.500, 91.320],
  ["M9", 97.500, 93.320],
  ["M9", 102.500, 127.320],
  ["M9", 102.500, 129.320],
  ["M9", 102.500, 131.320],
  ["M9", 102.500, 133.320],
  ["M9", 102.500, 135.320],
  ["M9", 102.500, 137.320],
  ["M9", 102.500, 139.320],
  ["M9", 102.500, 141.320],
  ["M9", 102.500, 143.320],
  ["M9", 92.500, 127.320],
  ["M9", 92.500, 129.320],
  ["M9", 92.500, 131.320],
  ["M9", 92.500, 133.320],
  ["M9", 92.500, 135.320],
  ["M9", 92.500, 137.320],
  ["M9", 92.500, 139.320],
  ["M9", 92.500, 141.320],
  ["M9", 92.500, 143.320],
  ["M9", 97.500, 127.320],
  ["M9", 97.500, 129.320],
  ["M9", 97.500, 131.320],
  ["M9", 97.500, 133.320],
  ["M9", 97.500, 135.320],
  ["M9", 97.500, 137.320],
  ["M9", 97.500, 139.320],
  ["M9", 97.500, 141.320],
  ["M9", 97.500, 143.320],
  ["M9", 142.500, 27.320],
  ["M9", 142.500, 29.320],
  ["M9", 142.500, 31.320],
  ["M9", 142.500, 33.320],
  ["M9", 142.500, 35.320],
  ["M9", 142.500, 37.320],
  ["M9", 142.500, 39.320],
  ["M9", 142.500, 41.320],
  ["M9", 142.500, 43.320],
  ["M9", 147.500, 27.320],
  ["M9", 147.500, 29.320],
  ["M9", 147.500, 31.320],
  ["M9", 147.500, 33.320],
  ["M9", 147.500, 35.320],
  ["M9", 147.500, 37.320],
  ["M9", 147.500, 39.320],
  ["M9", 147.500, 41.320],
  ["M9", 147.500, 43.320],
  ["M9", 152.500, 27.320],
  ["M9", 152.500, 29.320],
  ["M9", 152.500, 31.320],
  ["M9", 152.500, 33.320],
  ["M9", 152.500, 35.320],
  ["M9", 152.500, 37.320],
  ["M9", 152.500, 39.320],
  ["M9", 152.500, 41.320],
  ["M9", 152.500, 43.320],
  ["M9", 142.500, 77.320],
  ["M9", 142.500, 79.320],
  ["M9", 142.500, 81.320],
  ["M9", 142.500, 83.320],
  ["M9", 142.500, 85.320],
  ["M9", 142.500, 87.320],
  ["M9", 142.500, 89.320],
  ["M9", 142.500, 91.320],
  ["M9", 142.500, 93.320],
  ["M9", 147.500, 77.320],
  ["M9", 147.500, 79.320],
  ["M9", 147.500, 81.320],
  ["M9", 147.500, 83.320],
  ["M9", 147.500, 85.320],
  ["M9", 147.500, 87.320],
  ["M9", 147.500, 89.320],
  ["M9", 147.500, 91.320],
  ["M9", 147.500, 93.320],
  ["M9", 152.500, 77.320],
  ["M9", 152.500, 79.320],
  ["M9", 152.500, 81.320],
  ["M9", 152.500, 83.320],
  ["M9", 152.500, 85.320],
  ["M9", 152.500, 87.320],
  ["M9", 152.500, 89.320],
  ["M9", 152.500, 91.320],
  ["M9", 152.500, 93.320],
  ["M9", 142.500, 127.320],
  ["M9", 142.500, 129.320],
  ["M9", 142.500, 131.320],
  ["M9", 142.500, 133.320],
  ["M9", 142.500, 135.320],
  ["M9", 142.500, 137.320],
  ["M9", 142.500, 139.320],
  ["M9", 142.500, 141.320],
  ["M9", 142.500, 143.320],
  ["M9", 147.500, 127.320],
  ["M9", 147.500, 129.320],
  ["M9", 147.500, 131.320],
  ["M9", 147.500, 133.320],
  ["M9", 147.500, 135.320],
  ["M9", 147.500, 137.320],
  ["M9", 147.500, 139.320],
  ["M9", 147.500, 141.320],
  ["M9", 147.500, 143.320],
  ["M9", 152.500, 127.320],
  ["M9", 152.500, 129.320],
  ["M9", 152.500, 131.320],
  ["M9", 152.500, 133.320],
  ["M9", 152.500, 135.320],
  ["M9", 152.500, 137.320],
  ["M9", 152.500, 139.320],
  ["M9", 152.500, 141.320],
  ["M9", 152.500, 143.320],
  ["M9", 192.500, 27.320],
  ["M9", 192.500, 29.320],
  ["M9", 192.500, 31.320],
  ["M9", 192.500, 33.320],
  ["M9", 192.500, 35.320],
  ["M9", 192.500, 37.320],
  ["M9", 192.500, 39.320],
  ["M9", 192.500, 41.320],
  ["M9", 192.500, 43.320],
  ["M9", 197.500, 27.320],
  ["M9", 197.500, 29.320],
  ["M9", 197.500, 31.320],
  ["M9", 197.500, 33.320],
  ["M9", 197.500, 35.320],
  ["M9", 197.500, 37.320],
  ["M9", 197.500, 39.320],
  ["M9", 197.500, 41.320],
  ["M9", 197.500, 43.320],
  ["M9", 202.500, 27.320],
  ["M9", 202.500, 29.320],
  ["M9", 202.500, 31.320],
  ["M9", 202.500, 33.320],
  ["M9", 202.500, 35.320],
  ["M9", 202.500, 37.320],
  ["M9", 202.500, 39.320],
  ["M9", 202.500, 41.320],
  ["M9", 202.500, 43.320],
  ["M9", 192.500, 77.320],
  ["M9", 192.500, 79.320],
  ["M9", 192.500, 81.320],
  ["M9", 192.500, 83.320],
  ["M9", 192.500, 85.320],
  ["M9", 192.500, 87.320],
  ["M9", 192.500, 89.320],
  ["M9", 192.500, 91.320],
  ["M9", 192.500, 93.320],
  ["M9", 197.500, 77.320],
  ["M9", 197.500, 79.320],
  ["M9", 197.500, 81.320],
  ["M9", 197.500, 83.320],
  ["M9", 197.500, 85.320],
  ["M9", 197.500, 87.320],
  ["M9", 197.500, 89.320],
  ["M9", 197.500, 91.320],
  ["M9", 197.500, 93.320],
  ["M9", 202.500, 77.320],
  ["M9", 202.500, 79.320],
  ["M9", 202.500, 81.320],
  ["M9", 202.500, 83.320],
  ["M9", 202.500, 85.320],
  ["M9", 202.500, 87.320],
  ["M9", 202.500, 89.320],
  ["M9", 202.500, 91.320],
  ["M9", 202.500, 93.320],
  ["M9", 192.500, 127.320],
  ["M9", 192.500, 129.320],
  ["M9", 192.500, 131.320],
  ["M9", 192.500, 133.320],
  ["M9", 192.500, 135.320],
  ["M9", 192.500, 137.320],
  ["M9", 192.500, 139.320],
  ["M9", 192.500, 141.320],
  ["M9", 192.500, 143.320],
  ["M9", 197.500, 127.320],
  ["M9", 197.500, 129.320],
  ["M9", 197.500, 131.320],
  ["M9", 197.500, 133.320],
  ["M9", 197.500, 135.320],
  ["M9", 197.500, 137.320],
  ["M9", 197.500, 139.320],
  ["M9", 197.500, 141.320],
  ["M9", 197.500, 143.320],
  ["M9", 202.500, 127.320],
  ["M9", 202.500, 129.320],
  ["M9", 202.500, 131.320],
  ["M9", 202.500, 133.320],
  ["M9", 202.500, 135.320],
  ["M9", 202.500, 137.320],
  ["M9", 202.500, 139.320],
  ["M9", 202.500, 141.320],
  ["M9", 202.500, 143.320],
  ["M9", 242.500, 27.320],
  ["M9", 242.500, 29.320],
  ["M9", 242.500, 31.320],
  ["M9", 242.500, 33.320],
  ["M9", 242.500, 35.320],
  ["M9", 242.500, 37.320],
  ["M9", 242.500, 39.320],
  ["M9", 242.500, 41.320],
  ["M9", 242.500, 43.320],
  ["M9", 247.500, 27.320],
  ["M9", 247.500, 29.320],
  ["M9", 247.500, 31.320],
  ["M9", 247.500, 33.320],
  ["M9", 247.500, 35.320],
  ["M9", 247.500, 37.320],
  ["M9", 247.500, 39.320],
  ["M9", 247.500, 41.320],
  ["M9", 247.500, 43.320],
  ["M9", 252.500, 27.320],
  ["M9", 252.500, 29.320],
  ["M9", 252.500, 31.320],
  ["M9", 252.500, 33.320],
  ["M9", 252.500, 35.320],
  ["M9", 252.500, 37.320],
  ["M9", 252.500, 39.320],
  ["M9", 252.500, 41.320],
  ["M9", 252.500, 43.320],
  ["M9", 242.500, 77.320],
  ["M9", 242.500, 79.320],
  ["M9", 242.500, 81.320],
  ["M9", 242.500, 83.320],
  ["M9", 242.500, 85.320],
  ["M9", 242.500, 87.320],
  ["M9", 242.500, 89.320],
  ["M9", 242.500, 91.320],
  ["M9", 242.500, 93.320],
  ["M9", 247.500, 77.320],
  ["M9", 247.500, 79.320],
  ["M9", 247.500, 81.320],
  ["M9", 247.500, 83.320],
  ["M9", 247.500, 85.320],
  ["M9", 247.500, 87.320],
  ["M9", 247.500, 89.320],
  ["M9", 247.500, 91.320],
  ["M9", 247.500, 93.320],
  ["M9", 252.500, 77.320],
  ["M9", 252.500, 79.320],
  ["M9", 252.500, 81.320],
  ["M9", 252.500, 83.320],
  ["M9", 252.500, 85.320],
  ["M9", 252.500, 87.320],
  ["M9", 252.500, 89.320],
  ["M9", 252.500, 91.320],
  ["M9", 252.500, 93.320],
  ["M9", 242.500, 127.320],
  ["M9", 242.500, 129.320],
  ["M9", 242.500, 131.320],
  ["M9", 242.500, 133.320],
  ["M9", 242.500, 135.320],
  ["M9", 242.500, 137.320],
  ["M9", 242.500, 139.320],
  ["M9", 242.500, 141.320],
  ["M9", 242.500, 143.320],
  ["M9", 247.500, 127.320],
  ["M9", 247.500, 129.320],
  ["M9", 247.500, 131.320],
  ["M9", 247.500, 133.320],
  ["M9", 247.500, 135.320],
  ["M9", 247.500, 137.320],
  ["M9", 247.500, 139.320],
  ["M9", 247.500, 141.320],
  ["M9", 247.500, 143.320],
  ["M9", 252.500, 127.320],
  ["M9", 252.500, 129.320],
  ["M9", 252.500, 131.320],
  ["M9", 252.500, 133.320],
  ["M9", 252.500, 135.320],
  ["M9", 252.500, 137.320],
  ["M9", 252.500, 139.320],
  ["M9", 252.500, 141.320],
  ["M9", 252.500, 143.320],
  ["M9", 292.500, 27.320],
  ["M9", 292.500, 29.320],
  ["M9", 292.500, 31.320],
  ["M9", 292.500, 33.320],
  ["M9", 292.500, 35.320],
  ["M9", 292.500, 37.320],
  ["M9", 292.500, 39.320],
  ["M9", 292.500, 41.320],
  ["M9", 292.500, 43.320],
  ["M9", 297.500, 27.320],
  ["M9", 297.500, 29.320],
  ["M9", 297.500, 31.320],
  ["M9", 297.500, 33.320],
  ["M9", 297.500, 35.320],
  ["M9", 297.500, 37.320],
  ["M9", 297.500, 39.320],
  ["M9", 297.500, 41.320],
  ["M9", 297.500, 43.320],
  ["M9", 302.500, 27.320],
  ["M9", 302.500, 29.320],
  ["M9", 302.500, 31.320],
  ["M9", 302.500, 33.320],
  ["M9", 302.500, 35.320],
  ["M9", 302.500, 37.320],
  ["M9", 302.500, 39.320],
  ["M9", 302.500, 41.320],
  ["M9", 302.500, 43.320],
  ["M9", 292.500, 77.320],
  ["M9", 292.500, 79.320],
  ["M9", 292.500, 81.320],
  ["M9", 292.500, 83.320],
  ["M9", 292.500, 85.320],
  ["M9", 292.500, 87.320],
  ["M9", 292.500, 89.320],
  ["M9", 292.500, 91.320],
  ["M9", 292.500, 93.320],
  ["M9", 297.500, 77.320],
  ["M9", 297.500, 79.320],
  ["M9", 297.500, 81.320],
  ["M9", 297.500, 83.320],
  ["M9", 297.500, 85.320],
  ["M9", 297.500, 87.320],
  ["M9", 297.500, 89.320],
  ["M9", 297.500, 91.320],
  ["M9", 297.500, 93.320],
  ["M9", 302.500, 77.320],
  ["M9", 302.500, 79.320],
  ["M9", 302.500, 81.320],
  ["M9", 302.500, 83.320],
  ["M9", 302.500, 85.320],
  ["M9", 302.500, 87.320],
  ["M9", 302.500, 89.320],
  ["M9", 302.500, 91.320],
  ["M9", 302.500, 93.320],
  ["M9", 292.500, 127.320],
  ["M9", 292.500, 129.320],
  ["M9", 292.500, 131.320],
  ["M9", 292.500, 133.320],
  ["M9", 292.500, 135.320],
  ["M9", 292.500, 137.320],
  ["M9", 292.500, 139.320],
  ["M9", 292.500, 141.320],
  ["M9", 292.500, 143.320],
  ["M9", 297.500, 127.320],
  ["M9", 297.500, 129.320],
  ["M9", 297.500, 131.320],
  ["M9", 297.500, 133.320],
  ["M9", 297.500, 135.320],
  ["M9", 297.500, 137.320],
  ["M9", 297.500, 139.320],
  ["M9", 297.500, 141.320],
  ["M9", 297.500, 143.320],
  ["M9", 302.500, 127.320],
  ["M9", 302.500, 129.320],
  ["M9", 302.500, 131.320],
  ["M9", 302.500, 133.320],
  ["M9", 302.500, 135.320],
  ["M9", 302.500, 137.320],
  ["M9", 302.500, 139.320],
  ["M9", 302.500, 141.320],
  ["M9", 302.500, 143.320],
]
