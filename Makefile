# Nakara-CIR build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG = signoff/nakara_cir.toml

include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk

.PHONY: all model cases bench mutants coverage early reset-xcheck ci signoff clean

all: ci

# Reference model self-test
model:
	$(PYTHON) model/selftest.py

# Regenerate the bench's stimulus and expected results
cases:
	$(PYTHON) tests/gen_cases.py

# Bench on the RTL through sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database
early: flow-place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Four-state reset check in Icarus
reset-xcheck:
	bash tests/reset_xcheck.sh

# Both levels from a clean checkout: release 1.1 to its views, the ECO on 1.1's final
# database to its views, then each level's sign-off and own checks
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_levels.sh

# Everything that CI runs
ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff
