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

.PHONY: test model-test model-accuracy vectors signoff-ci early signoff layout_image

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

# every level from a clean checkout to the recovered GDS and the hand-off views, the whole sign-off of the frozen
# and the recovered layout, and the project's own checks on the recovered one, which is delivered
signoff: final gds recover recover-gds views
	$(MAKE) --no-print-directory signoff-full; echo $$? > build/signoff.status
	$(MAKE) --no-print-directory signoff-recovery; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k checks xprop-final scan-sim-final CHECKS_FINAL_NETLIST=$(FLOW_DIR)/recover.v; echo $$? >> build/signoff.status
	@cat build/signoff.status | tr '\n' ' '; echo '(frozen sign-off, recovery sign-off, own checks)'
	@! grep -q -v '^0$$' build/signoff.status

# picture of the delivered layout for the README, drawn wide and reduced to 900 pixels and 16 colours
layout_image: $(FLOW_DIR)/recover.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE=$(FLOW_DIR)/recover.png openroad -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/layout_image.log 2>&1
	convert $(FLOW_DIR)/recover.png -resize 900x -colors 16 PNG8:doc/images/layout.png
