# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and the default ABC pass leave the Booth arrays too slow for
# 868 ps at the slow corner, so adders go through the generic techmap and ABC alone maps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# With every module kept, constants stop at module ports: the Booth rows hand 121 constant
# bits each to the compressor trees, which then hold tie cells and gates with a fixed input.
# Hierarchical optimization propagates them across the boundaries.
export SYNTH_OPT_HIER = 1
