# Nakara-CIR release 1.2 hand-off views and own checks

ifndef HANDOFF_MK
  include $(ECO_PROJECT)/flow/handoff.mk
endif

# ECO database, chain report and sign-off run
ECO_FINAL_ODB = $(FLAG_RESULTS)/6_final.odb
ECO_FINAL_GDS = $(FLAG_RESULTS)/6_final.gds
ECO_CHAIN_REPORTS = $(FLAG_REPORTS)
ECO_SIGNOFF_OUT = $(ECO_PROJECT)/build/signoff/nakara_cir_eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_OWN_REPORTS = $(ECO_BUILD)/own_checks

# Release 1.1's view and check rules, pointed at the ECO level
ECO_HANDOFF = $(MAKE) --no-print-directory -f $(ECO_PROJECT)/flow/handoff.mk \
  FINAL_ODB=$(ECO_FINAL_ODB) FINAL_GDS=$(ECO_FINAL_GDS) FLOW_REPORTS=$(ECO_CHAIN_REPORTS) \
  VIEWS=$(ECO_VIEWS) OWN_REPORTS=$(ECO_OWN_REPORTS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) VIEWS_COMMAND='make eco-views'

ECO_OWN_CHECKS = $(addprefix eco-,scan-shift clock-report pin-order final-report correlate model-check \
  check-floorplan keepout-gds power-table gate-activity bank-edges antenna-strict)

.PHONY: eco-views eco-own-checks $(ECO_OWN_CHECKS)

eco-views:
	$(ECO_HANDOFF) views

# Checks that release 1.1's rules run unchanged
ECO_HANDOFF_CHECKS = clock-report pin-order final-report correlate model-check power-table bank-edges antenna-strict

$(addprefix eco-,$(ECO_HANDOFF_CHECKS)): eco-%:
	$(ECO_HANDOFF) $*

# Shift through the ECO's chains
eco-scan-shift:
	SCAN_SHIFT_OUT=$(ECO_BUILD)/scan_shift $(ECO_HANDOFF) scan-shift

# Keep-out corner, and the check failing on the ECO's layout with a box added
eco-keepout-gds:
	$(ECO_HANDOFF) keepout-gds
	bash $(ECO_PROJECT)/tests/check_keepout_gds_test.sh $(ECO_FINAL_GDS) $(ECO_OWN_REPORTS)/keepout_box.txt

# Floorplan check on the ECO's database. The ECO keeps release 1.1's floorplan, so the
# utilization is read from 1.1's floorplan database, beside 1.1's synthesis and clearance
# reports; keep-out, pins, macros, scan flops and supply are judged on the ECO's database.
# 1.1's reports are named by path, because FLOW_REPORTS is the ECO's in the own checks' makes.
ECO_BASE_REPORTS = $(ECO_PROJECT)/build/flow/reports/ihp-sg13g2/nakara_cir/base

eco-check-floorplan: $(FLOW_ENV)
	. $(FLOW_ENV) && FLOW_CONFIG=$(ECO_PROJECT)/flow/config.mk \
	  FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(ECO_FINAL_ODB) \
	  SYNTH_REPORT=$(ECO_BASE_REPORTS)/synth_area.rpt CLEARANCE_REPORT=$(ECO_BASE_REPORTS)/macro_clearance.rpt \
	  $(HANDOFF_OPENROAD) $(ECO_PROJECT)/scripts/check_floorplan.tcl

# Clock gates on the patched RTL and bench, and the four enable mutants of the patched RTL
ECO_GATE_ENV = GATE_ACTIVITY_RTL=$(ECO_SRC)/rtl GATE_ACTIVITY_DESIGN=$(ECO_DESIGN_JSON) \
  GATE_ACTIVITY_BENCH=$(ECO_SRC)/tb/nakara_cir_tb.sv

eco-gate-activity: eco-copy
	$(ECO_GATE_ENV) bash $(ECO_PROJECT)/scripts/gate_activity.sh $(ECO_BUILD)/gate_activity
	$(ECO_GATE_ENV) bash $(ECO_PROJECT)/tests/gate_activity_test.sh $(ECO_BUILD)/gate_activity_test

# Run release 1.1's own-checks with the ECO's checks in its list, and its reset check on
# the patched RTL
eco-own-checks: eco-copy
	RESET_XCHECK_RTL=$(ECO_SRC)/rtl RESET_XCHECK_OUT=$(ECO_BUILD)/reset_xcheck $(ECO_HANDOFF) own-checks \
	  OWN_CHECKS='$(ECO_OWN_CHECKS)' HANDOFF_MAKE='$(MAKE) --no-print-directory -C $(ECO_PROJECT)'
