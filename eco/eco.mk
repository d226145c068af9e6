# Nakara-CIR release 1.2: the results-saturated flag, as a functional ECO on release 1.1
#
# rtl/, model/, tb/, tests/cases/, constraints/ and the flow that builds release 1.1 stay as
# they are. The ECO's RTL, model and test changes are the patches in eco/, which these
# targets apply to a copy under build/eco/src.

ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_DIR := $(abspath $(dir $(ECO_MK)))
ECO_PROJECT := $(abspath $(ECO_DIR)/..)
ECO_BUILD = $(ECO_PROJECT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_DESIGN_JSON = $(ECO_DIR)/nakara_cir_eco.design.json

.PHONY: eco-copy eco-cases eco-synth eco-estimate

# The patched copy of rtl/, model/, tb/ and the case generator, with the bench's cases
# written again by the patched generator from the patched model
$(ECO_SRC)/.done: $(ECO_PATCHES) $(wildcard $(ECO_PROJECT)/rtl/*) $(wildcard $(ECO_PROJECT)/model/*) \
    $(wildcard $(ECO_PROJECT)/tb/*) $(ECO_PROJECT)/tests/gen_cases.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r $(ECO_PROJECT)/rtl $(ECO_PROJECT)/model $(ECO_PROJECT)/tb $(ECO_SRC)/
	cp $(ECO_PROJECT)/tests/gen_cases.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch --quiet --batch --forward -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: a patch left rejects"; exit 1; fi
	cd $(ECO_SRC) && python3 tests/gen_cases.py
	touch $@

eco-copy: $(ECO_SRC)/.done

eco-cases: eco-copy

# Synthesis of the copy, with the flow's own settings. The flag's module carries the
# keep_hierarchy attribute, so that its cells are the new register's fan-in cone that the
# ECO script places; flattened, the synthesis would share the clamp detects with release
# 1.1's saturation logic, whose cells the ECO leaves as they are.
ECO_FLOW = $(ECO_BUILD)/flow
ECO_SYNTH = $(ECO_FLOW)/results/ihp-sg13g2/nakara_cir/base/1_2_yosys.v
ECO_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
# The slang front end names each module after its instance
ECO_KEEP_MODULES = cir_saturation_flag$$nakara_cir.u_correlator.u_saturation
ECO_CORES ?= 4

$(ECO_SYNTH): $(ECO_SRC)/.done $(ECO_PROJECT)/flow/config.mk $(ECO_DESIGN_JSON)
	rm -rf $(ECO_FLOW)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_PROJECT)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW) NUM_CORES=$(ECO_CORES) \
	  VERILOG_FILES="$(addprefix $(ECO_PROJECT)/,$(ECO_RTL_FILES))" VERILOG_INCLUDE_DIRS=$(ECO_SRC)/rtl synth

eco-synth: $(ECO_SYNTH)

# Cells of the copy's synthesis against release 1.1's: the ECO's estimate
BASE_SYNTH = $(ECO_PROJECT)/build/flow/results/ihp-sg13g2/nakara_cir/base/1_2_yosys.v
ECO_ESTIMATE = $(ECO_BUILD)/estimate.txt

# The cells_added goal of signoff/nakara_cir_eco.toml is twice this estimate
ECO_ESTIMATE_CELLS = 575

$(ECO_ESTIMATE): $(ECO_SYNTH) $(BASE_SYNTH) $(ECO_DIR)/eco_estimate.py
	python3 $(ECO_DIR)/eco_estimate.py --base $(BASE_SYNTH) --eco $(ECO_SYNTH) --keep '$(ECO_KEEP_MODULES)' --out $@
	cat $@
	grep -qx "estimate $(ECO_ESTIMATE_CELLS)" $@ || { echo "eco: the estimate is not $(ECO_ESTIMATE_CELLS), on which the cells_added goal stands"; exit 1; }

eco-estimate: $(ECO_ESTIMATE)

include $(ECO_DIR)/checks.mk

# Cone of the new register from the copy's netlist, for the ECO stage
ECO_INSTANCE = u_correlator.u_saturation
ECO_CELLS = $(ECO_BUILD)/eco_cells.tcl

$(ECO_CELLS): $(ECO_SYNTH) $(ECO_DIR)/eco_cells.py
	python3 $(ECO_DIR)/eco_cells.py --netlist $(ECO_SYNTH) --module '$(ECO_KEEP_MODULES)' \
	  --instance $(ECO_INSTANCE) --out $@

# ECO stage on release 1.1's final routed database, in the flow variant 'flag', then the
# flow's finish and GDS there
ECO_VARIANT = flag
FLAG_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/nakara_cir/$(ECO_VARIANT)
FLAG_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/nakara_cir/$(ECO_VARIANT)
FLAG_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/nakara_cir/$(ECO_VARIANT)
# The ECO's stages run on eight threads, as they were tried, since the router's result
# can depend on the thread count
FLAG = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8
BASE_FINAL = $(ECO_RESULTS)/6_final.odb

.PHONY: eco-route
eco-route: $(ECO_CELLS) $(FLOW_ENV)
	test -f $(BASE_FINAL)
	rm -rf $(FLAG_RESULTS) $(FLAG_REPORTS) $(FLAG_OBJECTS)
	mkdir -p $(FLAG_RESULTS) $(FLAG_REPORTS) $(FLAG_OBJECTS)
	cp $(BASE_FINAL) $(FLAG_RESULTS)/eco_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(FLAG_RESULTS)/eco_start.sdc
	cp -r $(ECO_OBJECTS)/base/. $(FLAG_OBJECTS)/
	CIR_FLOW_DIR=$(FLOW_PROJECT)/flow CIR_ECO_CELLS=$(ECO_CELLS) CIR_ECO_INSTANCE=$(ECO_INSTANCE) \
	  CIR_BASE_CHAINS=$(FLOW_REPORTS)/scan_chains.rpt CIR_ECO_CHAINS=$(FLAG_REPORTS)/scan_chains.rpt \
	  $(FLAG) run RUN_SCRIPT=$(ECO_DIR)/eco_insert.tcl RUN_LOG_NAME_STEM=5_4_eco_insert
	CIR_FLOW_DIR=$(FLOW_PROJECT)/flow CIR_ECO_INPUT=eco_routed.odb CIR_ECO_SPEF=eco_routed \
	  $(FLAG) run RUN_SCRIPT=$(ECO_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract
	CIR_FLOW_DIR=$(FLOW_PROJECT)/flow CIR_ECO_SPEF=eco_routed \
	  $(FLAG) run RUN_SCRIPT=$(ECO_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
	CIR_ECO_ANTENNA_PASSES=4 $(FLAG) run RUN_SCRIPT=$(ECO_DIR)/eco_antenna.tcl RUN_LOG_NAME_STEM=5_7_eco_antenna
	cp $(FLAG_RESULTS)/eco_start.sdc $(FLAG_RESULTS)/5_route.sdc
	$(FLAG) do-finish do-gds
	$(call STAGE_REPORT_IN,$(ECO_VARIANT),$(FLAG_RESULTS),6_final.odb,extracted)
