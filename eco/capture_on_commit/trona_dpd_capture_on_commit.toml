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
# The four flops of wait_count are the plan's new registers and new sinks of the clock tree.
# The 56 gates of release 1.2 drove only the replaced cones (hold buffers among them) and were
# swept by the stage in run trona_dpd_eco_11. The names are written out so that any other
# change fails.
except = [
  "u_capture.wait_count[0]$_SDFFE_PN0P_", "u_capture.wait_count[1]$_SDFFE_PN0P_",
  "u_capture.wait_count[2]$_SDFFE_PN0P_", "u_capture.wait_count[3]$_SDFFE_PN0P_",
  "_10700_", "_10701_", "_10702_", "_10703_",
  "_10704_", "_10705_", "_10706_", "_10707_",
  "_10708_", "_10711_", "_10712_", "_10713_",
  "_10715_", "_11783_", "_11784_", "_11785_",
  "_11786_", "_11788_", "_11789_", "_11790_",
  "_11791_", "_11792_", "_11793_", "_11794_",
  "_11795_", "_11796_", "_11797_", "_11798_",
  "_11799_", "_11800_", "_11801_", "_11803_",
  "_11804_", "_12991_", "_12995_", "_12996_",
  "_12997_", "_13002_", "_13005_", "_13006_",
  "_13007_", "_13105_", "_13106_", "_13107_",
  "_13206_", "_13315_", "_13316_", "hold4570",
  "hold4571", "hold4572", "hold4589", "hold4590",
  "hold4591", "hold6645", "hold6646", "place3879",
]
reason = "a late change to the released top: every other cell of release 1.2 stays where it is, with its pins, clock tree and top power grid"

# Targets of the ECO, from the plan of the patch: 97 gates and 4 registers, and at most two
# hold buffers at each of the 31 endpoints that the stage moves or adds (19 moved register
# inputs, the 4 new registers' D and SI pins, and the SI pins of the 4 registers that they
# join in the chains), so at most 163 cells; the 56 swept gates; no cell of the start moved;
# and a routed net for each added cell's output, each of the 80 nets that gain or lose a pin,
# and each of the 56 swept gates' output nets, so at most 299.
[[goal]]
figure = "cells_added"
max = 163

[[goal]]
figure = "cells_removed"
max = 56

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 299
