# Nakara-CIR flow targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/nakara_cir/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/nakara_cir/base
FLOW_CORES = 12
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

# Settings that the own scripts read, as the flow resolves them
FLOW_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  CIR_PIN_ORDER CIR_SDC_FILE CIR_SRAM RCX_RULES TECH_LEF CIR_RC_SCALE
FLOW_ENV = $(FLOW_WORK)/settings.sh

.PHONY: flow-synth flow-floorplan flow-place flow-report flow-ci check-floorplan flow-cts flow-grt flow-route flow-final flow-eco \
  clock-estimate

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place:
	$(ORFS) place

$(FLOW_ENV): $(FLOW_PROJECT)/flow/config.mk
	mkdir -p $(FLOW_WORK)
	$(ORFS) -s $(addprefix print-,$(FLOW_SETTINGS)) | sed -n "s/^\([A-Z_]*\): \(.*\)$$/export \1='\2'/p" > $@

flow-report: flow-place $(FLOW_ENV)
	. $(FLOW_ENV) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(FLOW_WORK)/placed_timing.rpt \
	  FLOW_PICTURE=$(FLOW_WORK)/nakara_cir_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/flow/report_placed.tcl

check-floorplan: $(FLOW_ENV)
	. $(FLOW_ENV) && FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	  FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SYNTH_REPORT=$(FLOW_REPORTS)/synth_area.rpt CLEARANCE_REPORT=$(FLOW_REPORTS)/macro_clearance.rpt \
	  openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl

flow-ci: flow-place $(FLOW_ENV)
	. $(FLOW_ENV) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/flow/ci_check.tcl
	$(MAKE) --no-print-directory -f $(FLOW_PROJECT)/flow/flow.mk check-floorplan

# Later stages, each from the database that the stage before saved
STAGE_REPORT = $(call STAGE_REPORT_IN,$(1),$(FLOW_RESULTS),$(2),$(3))
STAGE_REPORT_IN = . $(FLOW_ENV) && STAGE_NAME=$(1) STAGE_ODB=$(2)/$(3) STAGE_PARASITICS=$(4) \
  FLOW_REPORT=$(FLOW_WORK)/$(1)_timing.rpt FLOW_PICTURE=$(FLOW_WORK)/nakara_cir_$(1).png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/flow/report_stage.tcl

flow-cts: $(FLOW_ENV)
	$(ORFS) do-cts
	$(call STAGE_REPORT,cts,4_cts.odb,placement)

# Clock tree power and clock-pin slew at the typical corner on the tree's database, with
# the workload's activity from a sign-off run
CLOCK_ACTIVITY ?= $(FLOW_PROJECT)/build/signoff/nakara_cir/activity/activity.tcl
clock-estimate: $(FLOW_ENV)
	. $(FLOW_ENV) && STAGE_ODB=$(FLOW_RESULTS)/4_cts.odb FLOW_DIR=$(FLOW_PROJECT)/flow \
	  ACTIVITY_TCL=$(CLOCK_ACTIVITY) CLOCK_REPORT=$(FLOW_WORK)/clock_estimate.rpt \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/flow/clock_estimate.tcl
	cat $(FLOW_WORK)/clock_estimate.rpt

flow-grt: $(FLOW_ENV)
	$(ORFS) do-grt
	$(call STAGE_REPORT,grt,5_1_grt.odb,global_routing)

flow-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-final: $(FLOW_ENV)
	$(ORFS) do-finish do-gds
	$(call STAGE_REPORT,final,6_final.odb,extracted)

# Repair on the extracted routed database, in a variant of its own, then fill and finish
# there. The base variant keeps the routed database that the repair started from.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/nakara_cir/eco
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/nakara_cir/eco
ECO_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/nakara_cir
ECO = $(ORFS) FLOW_VARIANT=eco
ECO_EXTRACT = $(ECO) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_extract.tcl
CIR_ECO_ROUNDS = 6

flow-eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_OBJECTS)/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_OBJECTS)/eco
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	cp -r $(ECO_OBJECTS)/base/. $(ECO_OBJECTS)/eco/
	CIR_ECO_INPUT=5_2_route.odb CIR_ECO_SPEF=5_2_eco_before CIR_ECO_LABEL="before repair" \
	  $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_extract
	CIR_ECO_SPEF=5_2_eco_before CIR_ECO_ROUND=1 \
	  $(ECO) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco
	CIR_ECO_INPUT=5_2_route.odb CIR_ECO_SPEF=5_2_eco_after CIR_ECO_LABEL="after repair" \
	  $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_check
	# Repair again, on the last round's extraction, while anything is still open
	spef=5_2_eco_after; \
	for round in $$(seq 2 $(CIR_ECO_ROUNDS)); do \
	  [ "$$(cat $(ECO_RESULTS)/$$spef.status)" = met ] && break; \
	  CIR_ECO_SPEF=$$spef CIR_ECO_ROUND=$$round \
	    $(ECO) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_round$$round || exit 1; \
	  spef=5_2_eco_round$$round; \
	  CIR_ECO_INPUT=5_2_route.odb CIR_ECO_SPEF=$$spef CIR_ECO_LABEL="after round $$round" \
	    $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_check$$round || exit 1; \
	done
	touch $(ECO_RESULTS)/5_2_route.odb
	$(ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(call STAGE_REPORT_IN,eco,$(ECO_RESULTS),6_final.odb,extracted)
