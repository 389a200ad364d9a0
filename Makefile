SHELL := /bin/bash
.DEFAULT_GOAL := test

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/rubicon_rot.toml
SIGNOFF_JOBS ?= 8

include tools/flow.mk
include tb/bench.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/flow_back.mk
-include $(wildcard tests/unit/*.mk)

.PHONY: test model-test model-accuracy vectors signoff-ci early signoff

# checks of every landing
test: model-test signoff-ci place_detail check_floorplan check_floorplan_test early checks equivalence

# reference model
model-test:
	$(PYTHON) tests/test_model.py

model-accuracy:
	$(PYTHON) model/accuracy.py

vectors:
	$(PYTHON) tests/cases/gen_cases.py

# sign-off checks that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints and taps on the placed layout
early: place_detail
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/place_detail.def --out build/signoff/early

# every level from a clean checkout to GDS, the whole sign-off and the project's own checks
signoff: final gds views
	$(MAKE) --no-print-directory signoff-full; echo $$? > build/signoff.status
	$(MAKE) --no-print-directory checks scan-sim-final
	@exit $$(cat build/signoff.status)
