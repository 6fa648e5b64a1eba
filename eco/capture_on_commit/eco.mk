# ECOs on the routed top of release 1.2
#
# An ECO's RTL, model and bench changes are patches in eco/NAME/, applied to a copy of rtl/,
# tb/ and model/ under build/eco/NAME/, so that rtl/ and tb/ still build release 1.2.

ECO_NAME := capture_on_commit
ECO_DIR := $(ROOT)/eco/$(ECO_NAME)
ECO_SOURCES := $(ROOT)/build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done

# Synthesis of the patched RTL, as release 1.2's, into the ECO's flow variant
ECO_RESULTS := $(TOP_WORK)/results/asap7/trona_dpd/$(ECO_NAME)
ECO_WORK := $(TOP_WORK)/eco/$(ECO_NAME)
# The patched copy does not exist yet when make expands this stage's recipe in a clean
# checkout, so the file list is that of rtl/ (make_signoff_4), and a patch cannot add a file.
ECO_RTL := $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCES)/rtl/%,$(filter-out $(ROOT)/rtl/dpd_phase%.sv \
             $(ROOT)/rtl/dpd_table_ram.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))))
ECO_SYNTH_IN := $(ECO_PATCHES) $(TOP_SYNTH_IN)
$(eval $(call hash_rule,$(TOP_STAMPS)/eco_synth.hash,$(call input_hash,$(ECO_SYNTH_IN),$(TOP_DONT_USE) $(TOP_NUM_CORES))))

$(TOP_STAMPS)/eco_synth.done: $(TOP_STAMPS)/eco_synth.hash $(TOP_STAMPS)/views.hash
	$(MAKE) --no-print-directory eco-sources
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) clean_synth
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) VERILOG_FILES="$(ECO_RTL)" synth
	touch $@

# The plan: cones of the patched netlist that the released one lacks
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
           $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeram_256x128.lib $(PHASE_VIEWS)/dpd_phase_slow.lib
define eco_json
	yosys -q -l $(2).log -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
	  hierarchy -top trona_dpd; write_json $(2)"
endef

# The ECO on the routed database
#
# Hold at the moved and new endpoints is repaired to 10 ps over the limit, on the start's SPEF
# and the new nets' estimated wire load, which covers coupling and the 4 to 6 ps by which flat
# timing reads hold worse. A hold buffer must leave 20 ps of setup at the endpoint.
ECO_HOLD_MARGIN := 10
ECO_SETUP_MARGIN := 20
ECO_IN := $(ROOT)/flow/trona_dpd/eco_patch.tcl $(ROOT)/flow/trona_dpd/eco_repair.tcl $(ROOT)/flow/common/eco_route.tcl \
          $(ROOT)/flow/common/eco_place.tcl $(ROOT)/flow/common/report_corners.tcl \
          $(ROOT)/scripts/eco_cones.py $(ROOT)/scripts/chain_trace.tcl
$(eval $(call hash_rule,$(TOP_STAMPS)/eco.hash,$(call input_hash,$(ECO_IN),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN))))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/eco_synth.done $(TOP_STAMPS)/eco.hash
	rm -rf $(ECO_WORK) $(ECO_RESULTS)/6_* $(TOP_WORK)/logs/asap7/trona_dpd/$(ECO_NAME)/6_* \
	  $(TOP_WORK)/reports/asap7/trona_dpd/$(ECO_NAME)
	mkdir -p $(ECO_WORK)
	$(call eco_json,$(TOP_RESULTS)/1_2_yosys.v,$(ECO_WORK)/released.json)
	$(call eco_json,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_WORK)/patched.json)
	$(ROOT)/scripts/eco_cones.py $(ECO_WORK)/released.json $(ECO_WORK)/patched.json $(ECO_WORK)/plan.tcl \
	  $(ECO_WORK)/plan.txt $(ECO_LIBS)
	cat $(ECO_WORK)/plan.txt
	$(TOP_BACKEND_ORFS) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(ROOT)/flow/trona_dpd/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_PLAN=$(ECO_WORK)/plan.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	for round in 1 2 3; do \
	  $(TOP_BACKEND_ORFS) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(ROOT)/flow/trona_dpd/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_check_$$round ECO_REPAIR_STEP=check || exit 1; \
	  grep -q . $(TOP_WORK)/reports/asap7/trona_dpd/$(ECO_NAME)/6_0_eco_repair_nets.txt || break; \
	  $(TOP_BACKEND_ORFS) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(ROOT)/flow/trona_dpd/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_repair_$$round ECO_REPAIR_STEP=route || exit 1; \
	done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(TOP_BACKEND_ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds
	touch $@

.PHONY: top-eco top-eco-synth
top-eco-synth: $(TOP_STAMPS)/eco_synth.done
top-eco: $(TOP_STAMPS)/eco.done

# Sign-off of the ECO's top, and our own scripts on its database: the checks of release 1.2
# with the ECO's results, chain lengths and work folders
ECO_OWN_SCRIPTS := top-final-checks top-gatesim top-mbist-gatesim flat-timing
ECO_OWN_ARGS = TOP_FINAL_RESULTS=$(ECO_RESULTS) TOP_FINAL_DONE=$(TOP_STAMPS)/eco.done \
  TOP_STITCH_LOG=$(TOP_WORK)/logs/asap7/trona_dpd/$(ECO_NAME)/6_0_eco.log \
  TOP_GATESIM_WORK=$(ECO_WORK)/gatesim FLAT_WORK=$(ROOT)/build/flat_$(ECO_NAME)

.PHONY: eco-signoff
eco-signoff: $(TOP_STAMPS)/eco.done
	status=0; \
	signoff run signoff/trona_dpd_$(ECO_NAME).toml -j $(SIGNOFF_CORES) || status=1; \
	for target in $(ECO_OWN_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target $(ECO_OWN_ARGS) || { echo "FAIL $$target ($(ECO_NAME))"; status=1; }; \
	done; \
	exit $$status

# Picture of the ECO's top with its new cells marked
.PHONY: top-eco-image
top-eco-image: $(TOP_STAMPS)/eco.done
	TOP_IMAGE_DB=$(ECO_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_WORK)/trona_dpd_$(ECO_NAME).png \
	  TOP_IMAGE_ZOOM=$(TOP_WORK)/trona_dpd_$(ECO_NAME)_cells.png \
	  TOP_IMAGE_MARK="eco_* u_capture.wait_count*" QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
	  $(TOP_FLOW)/image.tcl

# Hand-off of release 1.3: the ECO's top, with the partition of release 1.2. The top's views
# come from the ECO's database, one session a corner, and the files that go with them: GDS,
# abstract, Liberty, netlist, SPEF at each corner, each mode's resolved SDC and the scan chains
# of both levels, with a SHA-1 manifest.
TOP_VIEWS_DIR := $(ECO_WORK)/views
HANDOFF := $(ROOT)/build/handoff

.PHONY: top-views handoff
top-views: $(TOP_STAMPS)/eco.done $(ROOT)/flow/common/write_views.tcl $(ROOT)/constraints/trona_dpd/views.sdc
	rm -rf $(TOP_VIEWS_DIR)
	for corner in $(PHASE_VIEW_CORNERS); do \
	  $(TOP_BACKEND_ORFS) FLOW_VARIANT=$(ECO_NAME) run CORNERS=$$corner VIEW_CORNERS="$(PHASE_VIEW_CORNERS)" \
	    RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_ROUTED=1 \
	    VIEW_SDC=$(ROOT)/constraints/trona_dpd/views.sdc VIEW_DIR=$(TOP_VIEWS_DIR) || exit 1; \
	done

handoff: top-views $(PHASE_STAMPS)/views.done
	scripts/handoff.sh --out $(HANDOFF) --phase $(PHASE_RESULTS) --phase-views $(PHASE_VIEWS) \
	  --top $(ECO_RESULTS) --top-views $(TOP_VIEWS_DIR)
