# trona_dpd flow targets, included by the project's Makefile
#
# Stages rerun when the hash of their inputs changes, as the partition's do. The top reads
# the partition's routed views (TOP_VIEWS = final), or the placed ones (TOP_VIEWS = placed) for
# a front-end run in CI.

TOP_CONFIG := $(ROOT)/flow/trona_dpd/config.mk
TOP_BACKEND := $(ROOT)/flow/trona_dpd/backend.mk
TOP_FLOW := $(ROOT)/flow/trona_dpd
TOP_WORK := $(ROOT)/build/trona_dpd
TOP_RESULTS := $(TOP_WORK)/results/asap7/trona_dpd/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_NUM_CORES ?= 8
TOP_VIEWS ?= final

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line, as for the partition.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ifeq ($(TOP_VIEWS),placed)
TOP_PHASE_VIEWS := $(PHASE_PLACED_VIEWS)
TOP_PHASE_VIEWS_DONE := $(PHASE_STAMPS)/views_placed.done
else
TOP_PHASE_VIEWS := $(PHASE_VIEWS)
TOP_PHASE_VIEWS_DONE := $(PHASE_STAMPS)/views.done
endif

TOP_ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" PHASE_VIEWS=$(TOP_PHASE_VIEWS)
TOP_ORFS = cd $(ROOT) && $(MAKE) $(TOP_ORFS_ARGS) DESIGN_CONFIG=$(TOP_CONFIG)
TOP_BACKEND_ORFS = cd $(ROOT) && $(MAKE) $(TOP_ORFS_ARGS) DESIGN_CONFIG=$(TOP_BACKEND)

# Stage inputs
TOP_RTL := $(filter-out $(PHASE_RTL),$(sort $(wildcard $(ROOT)/rtl/*.sv))) $(ROOT)/rtl/dpd_pkg.sv \
           $(ROOT)/rtl/dpd_clock_gate.sv
TOP_VIEW_FILES = $(TOP_PHASE_VIEWS)/dpd_phase.lef $(TOP_PHASE_VIEWS)/dpd_phase_slow.lib \
                 $(TOP_PHASE_VIEWS)/dpd_phase_fast.lib
TOP_SYNTH_IN := $(TOP_RTL) $(TOP_CONFIG) $(filter-out %/views.sdc,$(wildcard $(ROOT)/constraints/trona_dpd/*.sdc))
TOP_FLOORPLAN_IN := $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/keepout.tcl \
                    $(TOP_FLOW)/pdn.tcl $(ROOT)/flow/common/scan_swap.tcl
TOP_PLACE_IN := $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/clock_procs.tcl $(TOP_FLOW)/place_repair.tcl \
                $(ROOT)/flow/common/clock_procs.tcl
TOP_CTS_IN := $(TOP_BACKEND) $(TOP_FLOW)/cts.mk $(TOP_FLOW)/cts_balance.tcl $(TOP_FLOW)/port_clocks.tcl \
              $(TOP_FLOW)/clock_leaves.tcl $(TOP_FLOW)/clock_procs.tcl \
              $(ROOT)/flow/common/cts_pre.tcl $(ROOT)/flow/common/cts_post.tcl \
              $(ROOT)/flow/common/clock_procs.tcl \
              $(ROOT)/flow/common/report_corners.tcl
TOP_ROUTE_IN := $(TOP_FLOW)/route.mk $(TOP_FLOW)/grt_port_clocks.tcl $(TOP_FLOW)/clock_procs.tcl \
                $(ROOT)/flow/common/clock_procs.tcl $(ROOT)/flow/common/grt_post.tcl
# Hold repair at global route aims 8 ps over the limit, which covers the shift from global
# route to extraction at 95% of the endpoints (*Trona-DPD budgets*, section *Hold margins*).
# The endpoints beyond it are repaired on the extracted database.
TOP_GRT_HOLD_MARGIN := 8
# Hold left under 2 ps after extraction is repaired on the final database (hold_eco.tcl), as
# long as a buffer leaves 20 ps of setup.
TOP_ECO_HOLD_MARGIN := 2
TOP_ECO_SETUP_MARGIN := 20
# Partitions within 12 ps of the top's registers at SS and FF (*Trona-DPD budgets*, section
# *Clock arrival at the partitions*)
TOP_LAG_LIMIT := 12
TOP_LAG_CELLS := $(foreach vt,L R,$(foreach size,2 3 4 5 6f 8 10 12,BUFx$(size)_ASAP7_75t_$(vt)))
TOP_ECO_ARGS := HOLD_ECO_MARGIN=$(TOP_ECO_HOLD_MARGIN) HOLD_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  HOLD_ECO_BUFFER=BUFx2_ASAP7_75t_R
# The finishing recipe is the order of its ECOs, so this file is one of its inputs.
TOP_FINAL_IN := $(TOP_FLOW)/rules.mk $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/hold_eco.tcl $(TOP_FLOW)/eco_repair.tcl \
                $(TOP_FLOW)/lag_eco.tcl $(TOP_FLOW)/clock_procs.tcl $(ROOT)/scripts/phase_clock_arrival.tcl \
                $(ROOT)/flow/common/eco_place.tcl $(ROOT)/flow/common/eco_route.tcl \
                $(ROOT)/flow/common/report_corners.tcl

# The views' hash is taken when the stage runs, since they may be built by this same make.
$(eval $(call hash_rule,$(TOP_STAMPS)/synth.hash,$(call input_hash,$(TOP_SYNTH_IN),$(TOP_DONT_USE) $(TOP_NUM_CORES) $(TOP_VIEWS))))
$(eval $(call hash_rule,$(TOP_STAMPS)/floorplan.hash,$(call input_hash,$(TOP_FLOORPLAN_IN),)))
$(eval $(call hash_rule,$(TOP_STAMPS)/place.hash,$(call input_hash,$(TOP_PLACE_IN),)))
$(eval $(call hash_rule,$(TOP_STAMPS)/cts.hash,$(call input_hash,$(TOP_CTS_IN),)))
$(eval $(call hash_rule,$(TOP_STAMPS)/route.hash,$(call input_hash,$(TOP_ROUTE_IN),$(TOP_GRT_HOLD_MARGIN))))
$(eval $(call hash_rule,$(TOP_STAMPS)/final.hash,$(call input_hash,$(TOP_FINAL_IN),$(TOP_ECO_ARGS) $(TOP_LAG_LIMIT) $(TOP_LAG_CELLS))))

$(TOP_STAMPS)/views.hash: $(TOP_PHASE_VIEWS_DONE) FORCE
	@mkdir -p $(dir $@)
	@cat $(TOP_VIEW_FILES) $(TOP_PHASE_VIEWS)/dpd_phase_*_latency.txt | sha1sum | cmp -s - $@ || \
	  (cat $(TOP_VIEW_FILES) $(TOP_PHASE_VIEWS)/dpd_phase_*_latency.txt | sha1sum > $@)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash $(TOP_STAMPS)/views.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.hash
	$(TOP_BACKEND_ORFS) clean_cts
	$(TOP_BACKEND_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.hash
	$(TOP_BACKEND_ORFS) clean_route
	$(TOP_BACKEND_ORFS) HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN) do-grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Finishing, with two ECOs on the extracted database: a delay stage ahead of the top's tree
# while the partitions trail its registers by more than TOP_LAG_LIMIT, and hold buffers.
# Each is followed by repair rounds and a new final report when it changed anything. The hold
# ECO runs again on each new report's extraction, because its own reroutes move the hold of
# endpoints that it left alone.
TOP_REPORTS := $(TOP_WORK)/reports/asap7/trona_dpd/base
define top_eco_rounds
	if ! grep -qx "new_cells 0" $(TOP_REPORTS)/6_0_eco_figures.txt; then \
	  for round in 1 2 3; do \
	    $(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_$(1)_check_$$round \
	      ECO_REPAIR_STEP=check || exit 1; \
	    grep -q . $(TOP_REPORTS)/6_0_eco_repair_nets.txt || break; \
	    $(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_$(1)_repair_$$round \
	      ECO_REPAIR_STEP=route || exit 1; \
	  done; \
	  $(TOP_BACKEND_ORFS) do-6_report; \
	fi
endef

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.hash $(PHASE_STAMPS)/final.done
	$(TOP_BACKEND_ORFS) clean_finish
	rm -f $(TOP_REPORTS)/6_0_*
	$(TOP_BACKEND_ORFS) do-finish
	for corner in slow fast; do \
	  $(TOP_BACKEND_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(ROOT)/scripts/phase_clock_arrival.tcl \
	    RUN_LOG_NAME_STEM=6_0_lags_$$corner ARRIVAL_DB=$(TOP_RESULTS)/6_final.odb \
	    ARRIVAL_SPEF=$(TOP_RESULTS)/6_final.spef ARRIVAL_SDC=$(ROOT)/constraints/trona_dpd/func.sdc \
	    ARRIVAL_OUT=$(TOP_REPORTS)/6_0_lags_$$corner.txt || exit 1; \
	done
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/lag_eco.tcl RUN_LOG_NAME_STEM=6_0_lag_eco \
	  LAG_ECO_DB=$(TOP_RESULTS)/6_final.odb LAG_ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  LAG_ECO_SDC=$(ROOT)/constraints/trona_dpd/func.sdc LAG_ECO_LIMIT=$(TOP_LAG_LIMIT) \
	  LAG_ECO_CELLS="$(TOP_LAG_CELLS)" LAG_FILES="$(TOP_REPORTS)/6_0_lags_slow.txt $(TOP_REPORTS)/6_0_lags_fast.txt"
	$(call top_eco_rounds,lag_eco)
	for pass in 1 2 3; do \
	  $(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco_$${pass} \
	    HOLD_ECO_DB=$(TOP_RESULTS)/6_final.odb HOLD_ECO_SPEF=$(TOP_RESULTS)/6_final.spef $(TOP_ECO_ARGS) || exit 1; \
	  grep -qx "new_cells 0" $(TOP_REPORTS)/6_0_eco_figures.txt && break; \
	  $(call top_eco_rounds,hold_eco_$${pass}); \
	done
	$(TOP_BACKEND_ORFS) do-gds
	touch $@

TOP_FINAL_RESULTS := $(TOP_RESULTS)
TOP_FINAL_DONE := $(TOP_STAMPS)/final.done

# Fast-corner hold of the closest endpoints at global route against the extracted final
# database, one corner in the session
TOP_HOLD_CSV := $(TOP_WORK)/reports/asap7/trona_dpd/base/6_final_hold.csv
top-hold-shift: $(TOP_FINAL_DONE)
	$(TOP_BACKEND_ORFS) run CORNERS=fast RUN_SCRIPT=$(ROOT)/scripts/extracted_hold.tcl \
	  RUN_LOG_NAME_STEM=6_final_hold HOLD_DB=$(TOP_RESULTS)/6_final.odb HOLD_SDC=$(TOP_RESULTS)/6_final.sdc \
	  HOLD_SPEF=$(TOP_RESULTS)/6_final.spef HOLD_CSV=$(TOP_HOLD_CSV)
	scripts/hold_shift.py $(TOP_WORK)/reports/asap7/trona_dpd/base/5_1_grt_hold.csv $(TOP_HOLD_CSV)

# Clock arrival at the partitions' clk pins against the top's registers on the extracted final
# database, one corner a session
top-clock-arrival: $(TOP_FINAL_DONE)
	for corner in slow fast; do \
	  $(TOP_BACKEND_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(ROOT)/scripts/phase_clock_arrival.tcl \
	    RUN_LOG_NAME_STEM=clock_arrival_$$corner ARRIVAL_DB=$(TOP_RESULTS)/6_final.odb \
	    ARRIVAL_SPEF=$(TOP_RESULTS)/6_final.spef ARRIVAL_SDC=$(ROOT)/constraints/trona_dpd/func.sdc || exit 1; \
	done

# The [power] table at the end of the top's sign-off configuration, from the final grid
top-power-sources: $(TOP_FINAL_DONE)
	POWER_DB=$(TOP_FINAL_RESULTS)/6_final.odb POWER_OUT=$(TOP_WORK)/power_sources.toml \
	  openroad -no_init -exit -threads 1 $(ROOT)/scripts/power_sources.tcl
	python3 -c "import sys; t=open(sys.argv[1]).read(); t=t[:t.index('\n# Supply feed:')+1]; \
	  open(sys.argv[1], 'w').write(t + open(sys.argv[2]).read())" $(ROOT)/signoff/trona_dpd.toml $(TOP_WORK)/power_sources.toml

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report \
        top-route-report top-final-report top-image top-final-image top-clean top-power-sources \
        top-hold-shift top-clock-arrival

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done

top-report: $(TOP_STAMPS)/place.done
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

top-route-report: $(TOP_STAMPS)/route.done
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=5_report_routed \
	  REPORT_DB=5_route.odb REPORT_SDC=5_route.sdc

top-final-report: $(TOP_STAMPS)/final.done
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=6_report_final \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc

top-image: $(TOP_STAMPS)/place.done
	TOP_IMAGE_DB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_WORK)/trona_dpd_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_FLOW)/image.tcl

top-final-image: $(TOP_FINAL_DONE)
	TOP_IMAGE_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_WORK)/trona_dpd_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_FLOW)/image.tcl

# Hand-off: the top's views from its final database, one session a corner, and the files that
# go with them: GDS, abstract, Liberty, netlist, SPEF at each corner, each mode's resolved SDC
# and the scan chains of both levels, with a SHA-1 manifest
TOP_VIEWS_DIR := $(TOP_WORK)/views
HANDOFF := $(ROOT)/build/handoff

.PHONY: top-views handoff
top-views: $(TOP_FINAL_DONE) $(ROOT)/flow/common/write_views.tcl $(ROOT)/constraints/trona_dpd/views.sdc
	rm -rf $(TOP_VIEWS_DIR)
	for corner in $(PHASE_VIEW_CORNERS); do \
	  $(TOP_BACKEND_ORFS) run CORNERS=$$corner VIEW_CORNERS="$(PHASE_VIEW_CORNERS)" \
	    RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_ODB=$(TOP_FINAL_RESULTS)/6_final.odb VIEW_ROUTED=1 \
	    VIEW_SDC=$(ROOT)/constraints/trona_dpd/views.sdc VIEW_DIR=$(TOP_VIEWS_DIR) || exit 1; \
	done

handoff: top-views $(PHASE_STAMPS)/views.done
	scripts/handoff.sh --out $(HANDOFF) --phase $(PHASE_RESULTS) --phase-views $(PHASE_VIEWS) \
	  --top $(TOP_FINAL_RESULTS) --top-views $(TOP_VIEWS_DIR)

# Bad constraints and parasitics for the hand-off's checks, on a small netlist of their own
.PHONY: handoff-cases
handoff-cases:
	tests/cases/handoff_bad/run.sh $(ROOT)/build/handoff_cases

top-clean:
	rm -rf $(TOP_WORK)
