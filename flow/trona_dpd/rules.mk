# trona_dpd flow targets, run from the project root or included by its Makefile

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_CONFIG := $(TOP_ROOT)/flow/trona_dpd/config.mk
TOP_WORK := $(TOP_ROOT)/build/trona_dpd
TOP_RESULTS := $(TOP_WORK)/results/asap7/trona_dpd/base
TOP_NUM_CORES ?= 6

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line, as for the partition.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_NUM_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-synth top-floorplan top-place top-report top-image top-clean

top-views: $(TOP_WORK)/interim/dpd_phase.lef

$(TOP_WORK)/interim/dpd_phase.lef: $(TOP_ROOT)/flow/trona_dpd/interim_abstract.tcl
	tclsh $< $(TOP_WORK)/interim

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/trona_dpd/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

top-image:
	TOP_IMAGE_DB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_WORK)/trona_dpd_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/trona_dpd/image.tcl

top-clean:
	$(TOP_ORFS) clean_all
