# dpd_phase partition, ORFS design configuration
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PHASE_FLOW := $(PROJECT_DIR)/flow/dpd_phase
export COMMON_FLOW := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = dpd_phase
export DESIGN_NICKNAME = dpd_phase
export PLATFORM = asap7

# Design files
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dpd_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/dpd_phase*.sv)) \
                       $(PROJECT_DIR)/rtl/dpd_table_ram.sv \
                       $(PROJECT_DIR)/rtl/dpd_clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_phase/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 868

# Table macro, one typical Liberty view used at both corners
TABLE_MACRO = fakeregfile_64x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(TABLE_MACRO).lib
export GDS_ALLOW_EMPTY = fake.*

# Scan chains, sized from both levels' flop counts
export SCAN_CHAINS = 7

# Corners: synthesis maps at the slow corner, everything after it sees both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# typical corner, only for the typical timing view that the top's sign-off reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(PHASE_FLOW)/synth.mk
include $(PHASE_FLOW)/floorplan.mk
include $(PHASE_FLOW)/place.mk
