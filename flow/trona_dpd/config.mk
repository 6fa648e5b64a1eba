# trona_dpd top, OpenROAD-flow-scripts configuration

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/trona_dpd
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = trona_dpd
export DESIGN_NICKNAME = trona_dpd

# Partition views
# PHASE_VIEWS holds dpd_phase.lef and a Liberty view and clock latency for each corner. The
# project's Makefile names the folder.
export PHASE_VIEWS ?= $(PROJECT_ROOT)/build/dpd_phase/views

KIT_MACROS = fakeram_256x64 fakeram_256x128
KIT_MACRO_LEFS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS) $(PHASE_VIEWS)/dpd_phase.lef
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS) $(PHASE_VIEWS)/dpd_phase_slow.lib

# Corners
# The fakeram views are typical only, so the same file serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PHASE_VIEWS)/dpd_phase_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PHASE_VIEWS)/dpd_phase_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PHASE_VIEWS)/dpd_phase_typical.lib
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The partition is a hard macro here, known by its Liberty, so its own files stay out.
PHASE_ONLY_RTL = $(PROJECT_ROOT)/rtl/dpd_phase%.sv $(PROJECT_ROOT)/rtl/dpd_table_ram.sv
export VERILOG_FILES = $(filter-out $(PHASE_ONLY_RTL),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/trona_dpd/trona_dpd.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dpd_phase
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 868

# Floorplan
# The outline follows from the partition's: two partition rows and the 40 um spine in height,
# at 2:1, on whole 0.432 um columns and 0.27 um rows, and wide enough that the keep-out stays
# within the east column's pin-free stretch (Trona-DPD specification, section Floorplan).
export DIE_AREA = 0 0 341.28 170.64
export CORE_AREA = 0 0.27 341.28 170.64
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement and scan
export PLACE_DENSITY = 0.60
export TOP_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Repair keeps slew and load a fifth under the Liberty limits, as in the partition, since
# extracted slews came out a few percent over the estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
