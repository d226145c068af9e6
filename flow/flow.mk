# Nakara-CIR flow targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/nakara_cir/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/nakara_cir/base
FLOW_CORES = 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

# Settings that the own scripts read, as the flow resolves them
FLOW_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  CIR_PIN_ORDER CIR_SDC_FILE CIR_SRAM
FLOW_ENV = $(FLOW_WORK)/settings.sh

.PHONY: flow-synth flow-floorplan flow-place flow-report flow-ci check-floorplan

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
