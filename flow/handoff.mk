# Nakara-CIR hand-off views and own checks

HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef FLOW_RESULTS
  include $(dir $(HANDOFF_MK))flow.mk
endif

VIEWS = $(FLOW_PROJECT)/build/views
OWN_REPORTS = $(FLOW_PROJECT)/build/own_checks
# The final database is the one that the repair on the routed wires finished (flow-eco)
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_GDS = $(ECO_RESULTS)/6_final.gds
SIGNOFF_CONFIG = signoff/nakara_cir.toml
HANDOFF_THREADS = 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_MK)
VIEW_FILES = nakara_cir.gds nakara_cir.lef nakara_cir.v nakara_cir_slow.spef nakara_cir_fast.spef \
  nakara_cir_slow.lib nakara_cir_fast.lib nakara_cir_func.sdc nakara_cir_shift.sdc nakara_cir_pin_order.cfg
ABSTRACT_DONE = $(VIEWS)/work/abstract.done
SPEF_ENV = SLOW_SPEF=$(VIEWS)/nakara_cir_slow.spef FAST_SPEF=$(VIEWS)/nakara_cir_fast.spef

.PHONY: views own-checks signoff-full scan-shift clock-report pin-order final-report correlate model-check keepout-gds \
  power-table gate-activity power-phases gate-placement bank-edges antenna-strict

# Name of the run that the views belong to, and the command that wrote them, for the manifest
VIEWS_RUN ?= unnamed
VIEWS_COMMAND = make views

views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEWS)/MANIFEST

# List each view with its checksum, the step that wrote it, the commit and the run
$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cd $(VIEWS) && { \
	  echo "# Hand-off views of nakara_cir, written by $(VIEWS_COMMAND) (flow/handoff.mk)"; \
	  echo "# commit $$(git -C $(FLOW_PROJECT) rev-parse --short HEAD)$$(git -C $(FLOW_PROJECT) diff --quiet HEAD || echo ' with uncommitted changes'), run $(VIEWS_RUN)"; \
	  echo "# final database $(patsubst $(FLOW_PROJECT)/%,%,$(FINAL_ODB)), relative to the checkout"; \
	  for file in $(VIEW_FILES); do \
	    case $$file in \
	      *.gds) step="copy of the final GDS" ;; \
	      *.cfg) step="copy of flow/pin_order.cfg" ;; \
	      *.lib) step="flow/write_views.tcl, step model" ;; \
	      *.sdc) step="flow/write_views.tcl, step sdc" ;; \
	      *) step="flow/write_views.tcl, step abstract" ;; \
	    esac; \
	    echo "$$(sha256sum $$file | cut -c1-16)  $$file  $$step"; \
	  done; \
	} > MANIFEST
	cat $@

# Layout and pin order, as delivered
$(VIEWS)/nakara_cir.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/nakara_cir_pin_order.cfg: $(FLOW_PROJECT)/flow/pin_order.cfg
	mkdir -p $(VIEWS)
	cp $< $@

# LEF, netlist and parasitics from one session
$(ABSTRACT_DONE): $(FINAL_ODB) $(FLOW_ENV) $(FLOW_PROJECT)/flow/write_views.tcl $(FLOW_PROJECT)/flow/keepout.tcl
	mkdir -p $(VIEWS)/work
	. $(FLOW_ENV) && VIEW_STEP=abstract VIEWS_DIR=$(VIEWS) FINAL_ODB=$(FINAL_ODB) \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/write_views.tcl > $(VIEWS)/work/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS)/work/abstract.log; exit 1)
	touch $@

$(VIEWS)/nakara_cir.lef $(VIEWS)/nakara_cir.v $(VIEWS)/nakara_cir_slow.spef $(VIEWS)/nakara_cir_fast.spef: $(ABSTRACT_DONE)

# Timing models, one session a corner, so that neither corner's data leaks into the other
$(VIEWS)/nakara_cir_%.lib: $(ABSTRACT_DONE) $(FLOW_PROJECT)/constraints/nakara_cir.sdc
	. $(FLOW_ENV) && VIEW_STEP=model VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) FINAL_ODB=$(FINAL_ODB) \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/write_views.tcl > $(VIEWS)/work/model_$*.log 2>&1 \
	  || (tail -20 $(VIEWS)/work/model_$*.log; exit 1)

# Constraints of each mode, as the timer reads them
$(VIEWS)/nakara_cir_%.sdc: $(ABSTRACT_DONE) $(FLOW_PROJECT)/constraints/nakara_cir.sdc
	. $(FLOW_ENV) && VIEW_STEP=sdc VIEW_MODE=$* VIEWS_DIR=$(VIEWS) FINAL_ODB=$(FINAL_ODB) \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/write_views.tcl > $(VIEWS)/work/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS)/work/sdc_$*.log; exit 1)

# Own checks on the final database and its views
scan-shift: $(VIEWS)/nakara_cir.v
	bash $(FLOW_PROJECT)/scripts/scan_shift.sh $(VIEWS)/nakara_cir.v $(FLOW_REPORTS)/scan_chains.rpt

clock-report: $(ABSTRACT_DONE)
	mkdir -p $(OWN_REPORTS)
	. $(FLOW_ENV) && DESIGN_ODB=$(FINAL_ODB) $(SPEF_ENV) CLOCK_REPORT=$(OWN_REPORTS)/clock_report.rpt \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/scripts/clock_report.tcl

pin-order: $(VIEWS)/nakara_cir.lef
	python3 $(FLOW_PROJECT)/scripts/check_pin_order.py $(VIEWS)/nakara_cir.lef $(FLOW_PROJECT)/flow/pin_order.cfg
	bash $(FLOW_PROJECT)/tests/check_pin_order_test.sh $(VIEWS)/nakara_cir.lef

final-report: $(ABSTRACT_DONE)
	mkdir -p $(OWN_REPORTS)
	. $(FLOW_ENV) && DESIGN_ODB=$(FINAL_ODB) $(SPEF_ENV) FINAL_REPORT=$(OWN_REPORTS)/final_report.rpt \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/scripts/final_report.tcl

# The flow's parasitics against sign-off's on the 20 worst endpoints at the slow corner,
# after a sign-off run of the same database
SIGNOFF_OUT = $(FLOW_PROJECT)/build/signoff/nakara_cir
correlate: $(ABSTRACT_DONE)
	mkdir -p $(OWN_REPORTS)
	. $(FLOW_ENV) && DESIGN_ODB=$(FINAL_ODB) FLOW_SPEF=$(VIEWS)/nakara_cir_slow.spef \
	  SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CORRELATE_REPORT=$(OWN_REPORTS)/correlate.rpt \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/scripts/correlate.tcl
	cat $(OWN_REPORTS)/correlate.rpt

# The block's timing models against its flat timing on the port paths, each corner and side
# in a session of its own
MODEL_TOLERANCE = 0.020
model-check: views
	mkdir -p $(OWN_REPORTS)
	for corner in slow fast; do \
	  for side in flat model; do \
	    . $(FLOW_ENV) && MODEL_SIDE=$$side MODEL_CORNER=$$corner VIEWS_DIR=$(VIEWS) FINAL_ODB=$(FINAL_ODB) \
	      MODEL_OUT=$(OWN_REPORTS)/model_$${side}_$$corner.txt \
	      $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/scripts/model_check.tcl > $(OWN_REPORTS)/model_$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(OWN_REPORTS)/model_$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 $(FLOW_PROJECT)/scripts/model_table.py --dir $(OWN_REPORTS) --tolerance $(MODEL_TOLERANCE) \
	  --out $(OWN_REPORTS)/model_check.rpt
	bash $(FLOW_PROJECT)/tests/model_table_test.sh $(OWN_REPORTS) $(MODEL_TOLERANCE)

# Clock gates against the loads of their registers on the bench workload, and the same
# check failing on the four enable mutants
gate-activity:
	bash $(FLOW_PROJECT)/scripts/gate_activity.sh $(FLOW_PROJECT)/build/gate_activity
	bash $(FLOW_PROJECT)/tests/gate_activity_test.sh $(FLOW_PROJECT)/build/gate_activity_test

# Power of the workload by kind, unit and clock subtree, from sign-off's run
power-table:
	mkdir -p $(OWN_REPORTS)
	python3 $(FLOW_PROJECT)/scripts/power_table.py $(SIGNOFF_OUT) --out $(OWN_REPORTS)/power_table.txt
	bash $(FLOW_PROJECT)/tests/power_table_test.sh $(SIGNOFF_OUT)

# Where each clock gate stands against the registers it clocks: a report, not a check
gate-placement: $(FINAL_ODB) $(FLOW_ENV)
	mkdir -p $(OWN_REPORTS)
	. $(FLOW_ENV) && DESIGN_ODB=$(FINAL_ODB) GATE_REPORT=$(OWN_REPORTS)/gate_placement.txt \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/scripts/gate_placement.tcl
	cat $(OWN_REPORTS)/gate_placement.txt

# Power of each phase of the workload, with sign-off's power check on a window of the run.
# Not among the own checks, since the five runs take about ten minutes.
PHASES_WORK ?= flow
power-phases:
	bash $(FLOW_PROJECT)/scripts/power_phases.sh $(PHASES_WORK) $(FLOW_PROJECT)/build/signoff/phases
	bash $(FLOW_PROJECT)/tests/power_phases_test.sh $(FLOW_PROJECT)/build/signoff/phases $(SIGNOFF_OUT)/report.json

# Keep-out corner of the final GDS
keepout-gds: $(FINAL_GDS) $(FINAL_ODB) $(FLOW_ENV)
	mkdir -p $(OWN_REPORTS)
	rm -f $(OWN_REPORTS)/keepout_box.txt
	. $(FLOW_ENV) && FINAL_ODB=$(FINAL_ODB) KEEPOUT_BOX=$(OWN_REPORTS)/keepout_box.txt \
	  $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/scripts/keepout_box.tcl
	"$${PYTHON_EXE:?is not set}" $(FLOW_PROJECT)/scripts/check_keepout_gds.py $(FINAL_GDS) $(OWN_REPORTS)/keepout_box.txt

# Kit rules in a ring round each bank, with the banks' own layout, which sign-off's drc reads
# as black boxes: the main tables and the extra rules (about 11 minutes on 4 processes)
BANK_CELL = RM_IHPSG13_2P_256x32_c2_bm_bist
bank-edges: $(FINAL_GDS)
	"$${PYTHON_EXE:?is not set}" $(FLOW_PROJECT)/scripts/check_bank_edges.py $(FINAL_GDS) nakara_cir $(BANK_CELL) \
	  $(OWN_REPORTS)/bank_edges $(HANDOFF_THREADS)

# Antenna ratios with the banks' own metal and gates, on a stricter copy of the kit's deck
# (about 15 minutes)
antenna-strict: $(FINAL_GDS)
	bash $(FLOW_PROJECT)/scripts/antenna_strict.sh $(FINAL_GDS) nakara_cir $(OWN_REPORTS)/antenna_strict \
	  $(HANDOFF_THREADS)

# Run every own check, and fail at the end if any failed. The result latency is measured
# by the testbench, which sign-off runs.
OWN_CHECKS = scan-shift clock-report pin-order final-report correlate model-check check-floorplan keepout-gds \
  power-table gate-activity bank-edges antenna-strict

own-checks: views
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(HANDOFF_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "own-checks: reset-xcheck"; \
	bash $(FLOW_PROJECT)/tests/reset_xcheck.sh || failed="$$failed reset-xcheck"; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# Build to GDS, then run sign-off and the own checks. Sign-off records its figures in
# runs/signoff.csv, which a release commits after its run.
SIGNOFF_FLAGS ?= --record
signoff-full:
	$(HANDOFF_MAKE) flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco views
	@cd $(FLOW_PROJECT) && status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(HANDOFF_MAKE) own-checks || status=1; \
	exit $$status
