# Trona-DPD implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-place check-cases phase-synth phase-floorplan phase-place \
        phase-checks phase-report phase-views phase-image phase-clean FORCE \
        phase-cts phase-grt phase-route phase-final phase-route-report phase-final-report phase-drc \
        phase-final-views phase-final-image
FORCE:

all: phase-place

# Stage stamps
#
# A stage reruns when the hash of its inputs changes, never on dates alone, because a fresh
# checkout gives every file a new date. Each .hash file is rewritten only when its content
# differs, and the stage's .done stamp depends on it.
define input_hash
$(shell cat $(1) /dev/null | sha1sum | cut -d' ' -f1)-$(shell echo '$(2)' | sha1sum | cut -c1-12)
endef

define hash_rule
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

# dpd_phase
PHASE_WORK := $(ROOT)/build/dpd_phase
PHASE_RESULTS := $(PHASE_WORK)/results/asap7/dpd_phase/base
PHASE_STAMPS := $(PHASE_WORK)/stamps
PHASE_CONFIG := $(ROOT)/flow/dpd_phase/config.mk
PHASE_NUM_CORES ?= 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the whole list goes on
# the command line. SDFH stays usable for the scan swap and for repair.
PHASE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

PHASE_ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PHASE_CONFIG) WORK_HOME=$(PHASE_WORK) NUM_CORES=$(PHASE_NUM_CORES) \
  DONT_USE_CELLS="$(PHASE_DONT_USE)"

PHASE_RTL := $(ROOT)/rtl/dpd_pkg.sv $(sort $(wildcard $(ROOT)/rtl/dpd_phase*.sv)) \
             $(ROOT)/rtl/dpd_table_ram.sv $(ROOT)/rtl/dpd_clock_gate.sv
PHASE_SYNTH_IN := $(PHASE_RTL) $(PHASE_CONFIG) $(ROOT)/flow/dpd_phase/synth.mk \
                  $(filter-out %/views.sdc,$(wildcard $(ROOT)/constraints/dpd_phase/*.sdc))
PHASE_FLOORPLAN_IN := $(ROOT)/flow/dpd_phase/floorplan.mk $(ROOT)/flow/dpd_phase/floorplan.tcl \
                      $(ROOT)/flow/dpd_phase/pdn.tcl $(ROOT)/flow/dpd_phase/pins.tcl \
                      $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/common/vt_swap.tcl
PHASE_PLACE_IN := $(ROOT)/flow/dpd_phase/place.mk \
                  $(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/repair_setup.tcl

$(eval $(call hash_rule,$(PHASE_STAMPS)/synth.hash,$(call input_hash,$(PHASE_SYNTH_IN),$(PHASE_DONT_USE) $(PHASE_NUM_CORES))))
$(eval $(call hash_rule,$(PHASE_STAMPS)/floorplan.hash,$(call input_hash,$(PHASE_FLOORPLAN_IN),)))
$(eval $(call hash_rule,$(PHASE_STAMPS)/place.hash,$(call input_hash,$(PHASE_PLACE_IN),)))

$(PHASE_STAMPS)/synth.done: $(PHASE_STAMPS)/synth.hash
	$(PHASE_ORFS) clean_synth
	$(PHASE_ORFS) synth
	touch $@

$(PHASE_STAMPS)/floorplan.done: $(PHASE_STAMPS)/synth.done $(PHASE_STAMPS)/floorplan.hash
	$(PHASE_ORFS) clean_floorplan
	$(PHASE_ORFS) do-floorplan
	touch $@

$(PHASE_STAMPS)/place.done: $(PHASE_STAMPS)/floorplan.done $(PHASE_STAMPS)/place.hash
	$(PHASE_ORFS) clean_place
	$(PHASE_ORFS) do-place
	touch $@

phase-synth: $(PHASE_STAMPS)/synth.done
phase-floorplan: $(PHASE_STAMPS)/floorplan.done
phase-place: $(PHASE_STAMPS)/place.done

# Clock tree, routing and finishing
#
# These stages read backend.mk, which adds the tree and routing settings to config.mk, so
# that a change to them reruns only the stages after placement.
PHASE_BACKEND := $(ROOT)/flow/dpd_phase/backend.mk
PHASE_BACKEND_ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PHASE_BACKEND) WORK_HOME=$(PHASE_WORK) NUM_CORES=$(PHASE_NUM_CORES) \
  DONT_USE_CELLS="$(PHASE_DONT_USE)"

PHASE_CTS_IN := $(PHASE_BACKEND) $(ROOT)/flow/dpd_phase/cts.mk $(ROOT)/flow/common/cts_pre.tcl \
                $(ROOT)/flow/common/clock_procs.tcl \
                $(ROOT)/flow/common/cts_post.tcl $(ROOT)/flow/common/report_corners.tcl
PHASE_ROUTE_IN := $(ROOT)/flow/dpd_phase/route.mk $(ROOT)/flow/common/grt_post.tcl

$(eval $(call hash_rule,$(PHASE_STAMPS)/cts.hash,$(call input_hash,$(PHASE_CTS_IN),)))
$(eval $(call hash_rule,$(PHASE_STAMPS)/route.hash,$(call input_hash,$(PHASE_ROUTE_IN),)))

$(PHASE_STAMPS)/cts.done: $(PHASE_STAMPS)/place.done $(PHASE_STAMPS)/cts.hash
	$(PHASE_BACKEND_ORFS) clean_cts
	$(PHASE_BACKEND_ORFS) do-cts
	touch $@

# Global route is judged on its own before detailed routing starts.
$(PHASE_STAMPS)/grt.done: $(PHASE_STAMPS)/cts.done $(PHASE_STAMPS)/route.hash
	$(PHASE_BACKEND_ORFS) clean_route
	$(PHASE_BACKEND_ORFS) do-grt
	touch $@

$(PHASE_STAMPS)/route.done: $(PHASE_STAMPS)/grt.done
	$(PHASE_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(PHASE_STAMPS)/final.done: $(PHASE_STAMPS)/route.done
	$(PHASE_BACKEND_ORFS) clean_finish
	$(PHASE_BACKEND_ORFS) do-finish do-gds
	touch $@

phase-cts: $(PHASE_STAMPS)/cts.done
phase-grt: $(PHASE_STAMPS)/grt.done
phase-route: $(PHASE_STAMPS)/route.done
phase-final: $(PHASE_STAMPS)/final.done

# Routed figures on extracted parasitics, read at each corner on its own
phase-route-report: $(PHASE_STAMPS)/route.done
	$(PHASE_BACKEND_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=5_report_routed \
	  REPORT_DB=5_route.odb REPORT_SDC=5_route.sdc

# KLayout DRC of the final GDS with the platform's deck
phase-drc: $(PHASE_STAMPS)/final.done
	$(PHASE_BACKEND_ORFS) drc
	@echo "DRC markers: $$(cat $(PHASE_WORK)/reports/asap7/dpd_phase/base/6_drc_count.rpt)"

phase-final-report: $(PHASE_STAMPS)/final.done
	$(PHASE_BACKEND_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=6_report_final \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc

# Placed database checks
phase-checks: $(PHASE_STAMPS)/place.done
	$(PHASE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks \
	  CHECK_DB=$(PHASE_RESULTS)/3_place.odb CHECK_SDC=$(ROOT)/constraints/dpd_phase/flow.sdc
	CHECK_DB=$(PHASE_RESULTS)/3_place.odb CHECK_CONFIG="$(ROOT)/flow/dpd_phase/*.mk" \
	  openroad -no_init -exit -threads 1 $(ROOT)/scripts/floorplan_checks.tcl

# Timing views for the top, one session a corner
#
# The hand-off views come from the routed partition, extracted. Views of the placed partition
# (views_placed) let the top's front end run in CI, where the partition is not routed.
PHASE_VIEWS := $(PHASE_WORK)/views
PHASE_PLACED_VIEWS := $(PHASE_WORK)/views_placed
PHASE_VIEW_CORNERS := slow fast typical
PHASE_VIEWS_IN := $(ROOT)/flow/common/write_views.tcl $(ROOT)/constraints/dpd_phase/views.sdc \
                  $(ROOT)/constraints/dpd_phase/dpd_phase.sdc

define phase_views
	for corner in $(PHASE_VIEW_CORNERS); do \
	  $(PHASE_BACKEND_ORFS) run CORNERS=$$corner VIEW_CORNERS="$(PHASE_VIEW_CORNERS)" \
	    RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$$corner \
	    VIEW_ODB=$(PHASE_RESULTS)/$(2) VIEW_ROUTED=$(3) \
	    VIEW_SDC=$(ROOT)/constraints/dpd_phase/views.sdc VIEW_DIR=$(4); \
	done
endef

$(eval $(call hash_rule,$(PHASE_STAMPS)/views.hash,$(call input_hash,$(PHASE_VIEWS_IN),$(PHASE_VIEW_CORNERS))))

$(PHASE_STAMPS)/views.done: $(PHASE_STAMPS)/final.done $(PHASE_STAMPS)/views.hash
	rm -rf $(PHASE_VIEWS)
	$(call phase_views,final,6_final.odb,1,$(PHASE_VIEWS))
	touch $@

$(PHASE_STAMPS)/views_placed.done: $(PHASE_STAMPS)/place.done $(PHASE_STAMPS)/views.hash
	rm -rf $(PHASE_PLACED_VIEWS)
	$(call phase_views,placed,3_place.odb,0,$(PHASE_PLACED_VIEWS))
	touch $@

phase-views: $(PHASE_STAMPS)/views_placed.done
phase-final-views: $(PHASE_STAMPS)/views.done

# Placement report
phase-report: $(PHASE_STAMPS)/place.done
	$(PHASE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# Placement picture
phase-image: $(PHASE_STAMPS)/place.done
	IMAGE_DB=$(PHASE_RESULTS)/3_place.odb IMAGE_FILE=$(PHASE_WORK)/dpd_phase_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(ROOT)/flow/common/image.tcl

# Final layout picture
phase-final-image: $(PHASE_STAMPS)/final.done
	IMAGE_DB=$(PHASE_RESULTS)/6_final.odb IMAGE_FILE=$(PHASE_WORK)/dpd_phase_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(ROOT)/flow/common/image.tcl

phase-clean:
	rm -rf $(PHASE_WORK)

# Bad inputs for the checks
#
# Each case must be reported as a failure by every check that it targets, so that a check
# that stops passing everything is caught.
CASES := $(ROOT)/tests/cases/floorplan_bad
FLOORPLAN_CASE_CHECKS := utilization pin_side pin_keep_out pin_layer macros routing_layers scan_chains
PLACED_CASE_CHECKS := sdc_objects check_setup placement macros supply_pins power_grid_VDD

check-cases:
	mkdir -p $(PHASE_WORK)/cases
	! CHECK_DEF=$(CASES)/partition.def CHECK_CONFIG=$(CASES)/config.mk \
	  openroad -no_init -exit -threads 1 $(ROOT)/scripts/floorplan_checks.tcl > $(PHASE_WORK)/cases/floorplan.log 2>&1
	! ($(PHASE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks_case \
	  CHECK_DEF=$(CASES)/partition.def CHECK_SDC=$(CASES)/constraints.sdc > $(PHASE_WORK)/cases/placed.log 2>&1)
	for check in $(FLOORPLAN_CASE_CHECKS); do \
	  grep -q "^FAIL $$check:" $(PHASE_WORK)/cases/floorplan.log || { echo "case not caught by $$check"; exit 1; }; \
	done
	for check in $(PLACED_CASE_CHECKS); do \
	  grep -q "^FAIL $$check:" $(PHASE_WORK)/cases/placed.log || { echo "case not caught by $$check"; exit 1; }; \
	done
	@echo "check cases: every bad input was reported"

# Continuous integration
ci-place: phase-place phase-checks

ci:
	tests/ci.sh

-include $(ROOT)/flow/trona_dpd/rules.mk

# trona_dpd floorplan checks
#
# The chain lengths need the placed database and the partition's, so they are checked by
# top-placed-checks only. CI runs top-checks on the floorplan.
TOP_CHECK = openroad -no_init -exit -threads 1 $(ROOT)/scripts/top_floorplan_checks.tcl

.PHONY: top-checks top-placed-checks top-check-cases

top-checks: top-floorplan
	CHECK_STAGE=floorplan CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb CHECK_CONFIG=$(TOP_CONFIG) $(TOP_CHECK)

top-placed-checks: top-place
	CHECK_STAGE=place CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_PHASE_DB=$(PHASE_RESULTS)/3_place.odb \
	  CHECK_CONFIG=$(TOP_CONFIG) $(TOP_CHECK)

# The bad case is built from its DEF files and checked at stage place, and a run without
# inputs must fail on each of them.
TOP_CASE := $(ROOT)/tests/cases/top_floorplan_bad
TOP_CASE_WORK ?= $(ROOT)/build/trona_dpd/cases
TOP_CASE_CHECKS := die partitions channel keep_out_blockage keep_out_cells keep_out_signal_wires \
                   keep_out_grid pin_sides capture_macros routing_layers supply_layers scan_setting scan_chains
TOP_MISSING_CHECKS := stage settings database

top-check-cases:
	mkdir -p $(TOP_CASE_WORK)
	for design in top partition; do \
	  CASE_DEF=$(TOP_CASE)/$$design.def CASE_DB=$(TOP_CASE_WORK)/$$design.odb \
	    openroad -no_init -exit -threads 1 $(TOP_CASE)/build.tcl > $(TOP_CASE_WORK)/$$design.log 2>&1; \
	done
	! CHECK_STAGE=place CHECK_DB=$(TOP_CASE_WORK)/top.odb CHECK_PHASE_DB=$(TOP_CASE_WORK)/partition.odb \
	  CHECK_CONFIG=$(TOP_CASE)/config.mk $(TOP_CHECK) > $(TOP_CASE_WORK)/checks.log 2>&1
	! CHECK_STAGE=routed CHECK_DB=$(TOP_CASE_WORK)/missing.odb CHECK_CONFIG=$(TOP_CASE_WORK)/missing.mk \
	  $(TOP_CHECK) > $(TOP_CASE_WORK)/missing.log 2>&1
	for check in $(TOP_CASE_CHECKS); do \
	  grep -q "^FAIL $$check:" $(TOP_CASE_WORK)/checks.log || { echo "case not caught by $$check"; exit 1; }; \
	done
	for check in $(TOP_MISSING_CHECKS); do \
	  grep -q "^FAIL $$check:" $(TOP_CASE_WORK)/missing.log || { echo "missing input not caught by $$check"; exit 1; }; \
	done
	@echo "top check cases: every bad input was reported"

# Target checks on the final databases
FINAL_CHECK = openroad -no_init -exit -threads 1 $(ROOT)/scripts/final_checks.tcl

.PHONY: phase-final-checks top-final-checks final-check-cases
phase-final-checks: $(PHASE_STAMPS)/final.done
	CHECK_DB=$(PHASE_RESULTS)/6_final.odb CHECK_SDC=$(PHASE_RESULTS)/6_final.sdc $(FINAL_CHECK)

top-final-checks: $(TOP_FINAL_DONE) $(PHASE_STAMPS)/views.done
	CHECK_DB=$(TOP_FINAL_RESULTS)/6_final.odb CHECK_SDC=$(TOP_FINAL_RESULTS)/6_final.sdc \
	  CHECK_PHASE_DB=$(PHASE_RESULTS)/6_final.odb CHECK_LIBS=$(PHASE_VIEWS)/dpd_phase_slow.lib $(FINAL_CHECK)

final-check-cases:
	tests/cases/final_bad/run.sh $(PHASE_WORK)/final_cases

# Scan shift and four-state reset simulations of the final netlists
PHASE_STITCH_LOG := $(PHASE_WORK)/logs/asap7/dpd_phase/base/3_3_place_gp.log
TOP_STITCH_LOG = $(TOP_WORK)/logs/asap7/trona_dpd/base/3_3_place_gp.log

TOP_GATESIM_WORK = $(TOP_WORK)/gatesim

.PHONY: phase-gatesim top-gatesim rtl-reset-x gatesim-cases
phase-gatesim: $(PHASE_STAMPS)/final.done
	GATESIM_WORK=$(PHASE_WORK)/gatesim tests/gatesim/scan_shift.sh --phase-lengths $(PHASE_STITCH_LOG) \
	  $(PHASE_RESULTS)/6_final.odb
	GATESIM_WORK=$(PHASE_WORK)/gatesim tests/gatesim/reset_x.sh $(PHASE_RESULTS)/6_final.odb

top-gatesim: $(TOP_FINAL_DONE)
	GATESIM_WORK=$(TOP_GATESIM_WORK) tests/gatesim/scan_shift.sh --top-lengths $(TOP_STITCH_LOG) \
	  --phase-lengths $(PHASE_STITCH_LOG) $(TOP_FINAL_RESULTS)/6_final.odb $(PHASE_RESULTS)/6_final.odb
	GATESIM_WORK=$(TOP_GATESIM_WORK) tests/gatesim/reset_x.sh $(TOP_FINAL_RESULTS)/6_final.odb \
	  $(PHASE_RESULTS)/6_final.odb

rtl-reset-x:
	GATESIM_WORK=$(ROOT)/build/gatesim tests/gatesim/reset_x.sh

gatesim-cases: $(PHASE_STAMPS)/place.done
	GATESIM_WORK=$(ROOT)/build/gatesim tests/gatesim/bad_cases.sh $(PHASE_RESULTS)/3_place.odb

# MBIST of all 27 macros on the final netlists, with the core cycle count and the status read
# over APB, and its bad cases on the RTL
.PHONY: top-mbist-gatesim mbist-cases
top-mbist-gatesim: $(TOP_FINAL_DONE)
	GATESIM_WORK=$(TOP_GATESIM_WORK) tests/gatesim/mbist.sh $(TOP_FINAL_RESULTS)/6_final.odb \
	  $(PHASE_RESULTS)/6_final.odb

mbist-cases:
	GATESIM_WORK=$(ROOT)/build/gatesim tests/gatesim/mbist_cases.sh

# Reset-domain crossings on the RTL
#
# Each clock is paired with its own reset pin. The kit's gates in the RTL are read with their
# functions, and the clock gate and the memories stay black boxes that are judged as flops.
RESET_WORK := $(ROOT)/build/reset_crossing
RESET_PAIRS := --pair clk=rst_n --pair pclk=presetn
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_LIBS := --cells $(KIT_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  --black-box $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram_256x128,--black-box $(KIT_LIB)/$(macro).lib)
RESET_CASE := $(ROOT)/tests/cases/reset_crossing_bad
RESET_CASE_FAIL := FAIL reset_crossing: rst_n via u_core_reset.rst_n_out reaches u_status.ready on pclk

.PHONY: reset-crossing reset-crossing-cases
reset-crossing:
	python3 $(ROOT)/scripts/reset_crossing.py $(RESET_PAIRS) $(RESET_LIBS) --work $(RESET_WORK)/design \
	  $(ROOT)/design.json

reset-crossing-cases:
	mkdir -p $(RESET_WORK)
	! python3 $(ROOT)/scripts/reset_crossing.py $(RESET_PAIRS) --work $(RESET_WORK)/case \
	  $(RESET_CASE)/design.json > $(RESET_WORK)/case.log 2>&1
	cat $(RESET_WORK)/case.log
	grep -qxF "$(RESET_CASE_FAIL)" $(RESET_WORK)/case.log
	[ "$$(grep -c '^FAIL' $(RESET_WORK)/case.log)" -eq 1 ] || { echo "case reported more than its one crossing"; exit 1; }
	@echo "reset crossing cases: the bad input was reported"

# Flat timing of both levels with extracted parasitics, every mode at the slow and fast corners
FLAT_WORK := $(ROOT)/build/flat

.PHONY: flat-timing flat-timing-cases
flat-timing: $(PHASE_STAMPS)/final.done $(PHASE_STAMPS)/views.done $(TOP_FINAL_DONE)
	scripts/flat_timing.sh --out $(FLAT_WORK) --phase $(PHASE_RESULTS) --top $(TOP_FINAL_RESULTS) \
	  --views $(PHASE_VIEWS)

# A SPEF of other nets, a missing netlist, a partition copy with no path out and views that read
# hold better than flat timing must each fail the run with their own message.
flat-timing-cases: $(PHASE_STAMPS)/final.done $(PHASE_STAMPS)/views.done $(TOP_FINAL_DONE)
	mkdir -p $(FLAT_WORK)
	! FLAT_PHASE_SPEF=tests/cases/flat_timing_bad/foreign_nets.spef scripts/flat_timing.sh \
	  --out $(FLAT_WORK)/case_spef --phase $(PHASE_RESULTS) --top $(TOP_FINAL_RESULTS) > $(FLAT_WORK)/case_spef.log 2>&1
	grep -q "loaded drivers unannotated" $(FLAT_WORK)/case_spef.log
	! FLAT_PHASE_NETLIST=$(FLAT_WORK)/dpd_phase_missing.v scripts/flat_timing.sh \
	  --out $(FLAT_WORK)/case_netlist --phase $(PHASE_RESULTS) --top $(TOP_FINAL_RESULTS) > $(FLAT_WORK)/case_netlist.log 2>&1
	grep -q "netlist .* is missing" $(FLAT_WORK)/case_netlist.log
	! FLAT_EXTRA_SDC=tests/cases/flat_timing_bad/cut_boundary.sdc scripts/flat_timing.sh --modes func \
	  --corners slow --out $(FLAT_WORK)/case_boundary --phase $(PHASE_RESULTS) --top $(TOP_FINAL_RESULTS) \
	  > $(FLAT_WORK)/case_boundary.log 2>&1
	grep -q "no boundary figure for u_phase2 func slow setup out" $(FLAT_WORK)/case_boundary.log
	! FLAT_EXTRA_SDC=tests/cases/flat_timing_bad/view_hold.sdc scripts/flat_timing.sh --modes func \
	  --corners fast --out $(FLAT_WORK)/case_views --phase $(PHASE_RESULTS) --top $(TOP_FINAL_RESULTS) \
	  --views $(PHASE_VIEWS) > $(FLAT_WORK)/case_views.log 2>&1
	grep -q "the views read func fast hold in" $(FLAT_WORK)/case_views.log
	@echo "flat timing cases: every bad input was reported"

# Whole sign-off
#
# Every level is built to GDS and its views, and signoff runs on each, the partition first,
# since the top's levels check reads the partition's verdict, and then our own scripts.
# Every step runs even when an earlier one fails, and the target fails if any does.
SIGNOFF_CORES ?= 8

.PHONY: signoff
signoff: $(PHASE_STAMPS)/views.done $(TOP_FINAL_DONE)
	status=0; \
	signoff run signoff/dpd_phase.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/trona_dpd.toml -j $(SIGNOFF_CORES) || status=1; \
	for target in phase-final-checks top-final-checks phase-gatesim top-gatesim top-mbist-gatesim flat-timing; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status
