SHELL := /bin/bash
.DEFAULT_GOAL := test

PYTHON ?= python3
SIGNOFF_JOBS ?= 8

# speed grade: release 1.0's by default, or GRADE=fast for the 1.125 GHz grade, which builds into a folder of its own
# and takes its settings from flow/grade_fast.tcl
GRADE ?=
export GRADE
ifeq ($(GRADE),)
SIGNOFF_NAME := rubicon_rot
FLOW_DIR := build/flow
else
SIGNOFF_NAME := rubicon_rot_$(GRADE)
FLOW_DIR := build/$(GRADE)
BACK_DIR := build/$(GRADE)/back
CHECKS_DIR := build/$(GRADE)/checks
RECOVER_VT_MIX := runs/$(GRADE)_recovery_vt_mix.txt
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
RECOVERY_CONFIG := signoff/$(SIGNOFF_NAME)_recovery.toml
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
RECOVERY_OUT := build/signoff/$(SIGNOFF_NAME)-recovery

include tools/flow.mk
include tb/bench.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/flow_back.mk
-include $(wildcard tests/unit/*.mk)
include scripts/view_checks.mk
-include scripts/liberty_check.mk
include eco/eco.mk
include tb_lp/lp_bench.mk
include scripts/spares.mk

.PHONY: test test-releases test-fast test-lp test-lp-fast test-base-sources lp-xprop-rtl signoff-ci-lp signoff-ci-lp-fast signoff-releases signoff-base signoff-lp-grade signoff-lp-fast-grade model-test model-accuracy vectors signoff-ci signoff-ci-eco signoff-ci-metal early signoff signoff-release-1.0 signoff-fast signoff-grade layout_image spares_image metal_image abstract-reference abstract-reference-check

# checks of every landing, on the delivered design: both grades of the low-power base
# the sources' checks and the two flows run side by side, each sign-off run with half the jobs
test: model-test lp-src
	$(MAKE) --no-print-directory -O -j 3 -k test-base-sources test-lp test-lp-fast SIGNOFF_JOBS=6

test-base-sources: signoff-ci-lp signoff-ci-lp-fast lp-bench-fault sram-gate check_floorplan_test lp-xprop-rtl

# the four-state check on the base's RTL, which both grades share, and once more with scan_out left undriven
lp-xprop-rtl:
	$(MAKE) --no-print-directory GRADE=lp xprop-rtl xprop-scan-fault

# checks of releases 1.0 to 1.4 that the delivered base no longer needs on every landing
test-releases: model-test signoff-ci signoff-ci-eco signoff-ci-metal metal-bench-old place_detail check_floorplan early checks equivalence test-fast

# the faster grade's flow through placement, its floorplan check, early sign-off and the placed netlist's equivalence
test-fast:
	$(MAKE) --no-print-directory GRADE=fast place_detail check_floorplan early equivalence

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

# the same on the ECO's patched RTL and bench
signoff-ci-eco: eco-src
	signoff run signoff/rubicon_rot_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-eco

# and on the RTL and bench with both patches, release 1.4's
signoff-ci-metal: metal-src
	signoff run signoff/rubicon_rot_metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-metal

# and on the low-power base's RTL and bench in both grades, with coverage and mutants
signoff-ci-lp: lp-src
	signoff run signoff/rubicon_rot_lp.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-lp

signoff-ci-lp-fast: lp-src
	signoff run signoff/rubicon_rot_lp_fast.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-lp-fast

# each grade of the base: the constraint files that synthesis read and its warnings, then placement, its floorplan check, early sign-off
# and the placed netlist's equivalence
# one job each, since the placed netlist that the equivalence check reads has no rule of its own
test-lp:
	$(MAKE) --no-print-directory -j 1 GRADE=lp synth-sdc-check synth-sdc-check-fault synth-warning-check synth-warning-check-fault place_detail check_floorplan early equivalence

test-lp-fast:
	$(MAKE) --no-print-directory -j 1 GRADE=lp_fast synth-sdc-check synth-sdc-check-fault synth-warning-check synth-warning-check-fault place_detail check_floorplan early equivalence

# constraints and taps on the placed layout
early: place_detail
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/place_detail.def --out build/signoff/$(SIGNOFF_NAME)-early

# the delivered design: both grades of the low-power base from the RTL to GDS, views, sign-off and own checks
signoff: signoff-base

# every level of both speed grades: for each, the frozen layout to GDS, its threshold-voltage recovery, the functional
# ECO of release 1.2 on the recovered database, the spare cells of release 1.3 on the ECO database, the metal-only ECO
# of release 1.4 on the spare database, the hand-off views of each of these, the whole sign-off of all five layouts,
# and the project's own checks on the recovered, the ECO, the spare and the metal database, which release 1.4
# delivers; then each abstract of the faster grade and of every later database against release 1.0's
# the two grades run side by side, each with its own build folder and sign-off runs of 8 jobs
signoff-releases:
	@mkdir -p build
	$(MAKE) --no-print-directory -k test-releases; echo $$? > build/signoff.status
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory metal-src
	$(MAKE) --no-print-directory -j 2 -k signoff-release-1.0 signoff-fast; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k recover-lef-compare GRADE=fast; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k eco-lef-compare GRADE=; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k eco-lef-compare GRADE=fast; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k spares-lef-compare GRADE=; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k spares-lef-compare GRADE=fast; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k lef-compare GRADE=; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory -k lef-compare GRADE=fast; echo $$? >> build/signoff.status
	$(MAKE) --no-print-directory abstract-reference-check GRADE=; echo $$? >> build/signoff.status
	@cat build/signoff.status | tr '\n' ' '; echo '(checks of the sources and placed layouts; both grades; pins of the faster grade, of both ECOs, of both spare and of both metal databases against release 1.0; release 1.0 abstract against its committed copy)'
	@! grep -q -v '^0$$' build/signoff.status

# both grades of the low-power base side by side, each through its layout, views, sign-off and own checks
signoff-base:
	@mkdir -p build
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory -j 2 -k signoff-lp-grade signoff-lp-fast-grade; echo $$? > build/signoff_base.status
	@cat build/signoff_base.status | tr '\n' ' '; echo '(both grades of the low-power base)'
	@! grep -q -v '^0$$' build/signoff_base.status

# release 1.0's abstract, which every later abstract must equal, is kept in the repository so that the base's
# sign-off needs none of release 1.0's layout; make signoff-releases checks the copy against the rebuilt abstract
ABSTRACT_REFERENCE := views/release_1_0/$(TOP).lef

abstract-reference: recover-views
	@mkdir -p $(dir $(ABSTRACT_REFERENCE))
	{ echo "# release 1.0's abstract, generated by 'make abstract-reference' from build/flow/handoff/$(TOP).lef; do not edit"; \
	  grep -v '^#' build/flow/handoff/$(TOP).lef; } > $(ABSTRACT_REFERENCE)

abstract-reference-check: recover-views
	grep -v '^#' build/flow/handoff/$(TOP).lef | cmp - <(grep -v '^#' $(ABSTRACT_REFERENCE))
	$(PYTHON) scripts/lef_check.py lef build/flow/handoff/$(TOP).lef $(ABSTRACT_REFERENCE)
	@echo "PASS abstract-reference-check: release 1.0's rebuilt abstract equals $(ABSTRACT_REFERENCE)"

signoff-release-1.0:
	$(MAKE) --no-print-directory signoff-grade GRADE=

# one grade of release 2.0's low-power base
signoff-lp-grade:
	$(MAKE) --no-print-directory lp-signoff-grade GRADE=lp

signoff-lp-fast-grade:
	$(MAKE) --no-print-directory lp-signoff-grade GRADE=lp_fast

signoff-fast:
	$(MAKE) --no-print-directory signoff-grade GRADE=fast

signoff-grade: final gds recover recover-gds recover-views eco-synth eco-status eco-status-gds eco-views spares spares-gds spares-views \
  metal-synth metal-eco metal-eco-gds metal-views
	@mkdir -p $(BACK_DIR)
	$(MAKE) --no-print-directory signoff-full; echo $$? > $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory signoff-recovery; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory signoff-eco; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory signoff-spares; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory signoff-metal; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory -k checks xprop-final scan-sim-final recover-view-checks CHECKS_FINAL_NETLIST=$(FLOW_DIR)/recover.v; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory -k eco-checks eco-view-checks eco-equivalence; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory -k spares-checks spares-fault spares-view-checks spares-equivalence; echo $$? >> $(BACK_DIR)/grade.status
	$(MAKE) --no-print-directory -k metal-checks metal-view-checks metal-equivalence; echo $$? >> $(BACK_DIR)/grade.status
	@cat $(BACK_DIR)/grade.status | tr '\n' ' '; echo '(frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of $(SIGNOFF_NAME)'
	@! grep -q -v '^0$$' $(BACK_DIR)/grade.status

# picture of the delivered layout of the grade for the README, drawn wide and reduced to 900 pixels and 16 colours
LAYOUT_IMAGE := doc/images/layout$(if $(GRADE),_$(GRADE)).png
SPARES_IMAGE := doc/images/spares$(if $(GRADE),_$(GRADE)).png
METAL_IMAGE := doc/images/metal$(if $(GRADE),_$(GRADE)).png

layout_image: $(FLOW_DIR)/metal_eco.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE=$(FLOW_DIR)/metal_eco.png openroad -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/layout_image.log 2>&1
	convert $(FLOW_DIR)/metal_eco.png -resize 900x -colors 16 PNG8:$(LAYOUT_IMAGE)

# release 1.3's spare database with a ring around each spare cluster's grid point, from the stage's cluster report
spares_image: $(FLOW_DIR)/spares.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE=$(FLOW_DIR)/spares.png openroad -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/spares_image.log 2>&1
	convert $(FLOW_DIR)/spares.png -resize 900x -fill none -stroke yellow -strokewidth 2 \
	  -draw "$$(awk '/^spare_/ { x = $$3 / 354.24 * 900; y = (88.56 - $$4) / 88.56 * 225; printf "circle %.1f,%.1f %.1f,%.1f ", x, y, x + 5, y }' $(FLOW_DIR)/reports/spares/clusters.rpt)" \
	  -colors 16 PNG8:$(SPARES_IMAGE)

# the metal database with the wiring of every net that the change routed in white and a ring around each spare used
metal_image: layout_image
	$(PYTHON) scripts/metal_overlay.py --def $(FLOW_DIR)/metal_eco.def --nets $(FLOW_DIR)/metal_edit_nets.txt \
	  --used $(FLOW_DIR)/reports/metal_eco/used.tsv --spare-map $(FLOW_DIR)/reports/spares/spare_map.tsv --width 1400 \
	  > $(FLOW_DIR)/metal_overlay.txt
	convert $(FLOW_DIR)/metal_eco.png -resize 1400x -stroke white -strokewidth 3 -draw "$$(sed -n 1p $(FLOW_DIR)/metal_overlay.txt)" \
	  -fill none -stroke yellow -strokewidth 2 -draw "$$(sed -n 2p $(FLOW_DIR)/metal_overlay.txt)" -colors 16 PNG8:$(METAL_IMAGE)

# release 1.0's pin positions, which the faster grade repeats, from release 1.0's floorplan
.PHONY: pin-positions
pin-positions:
	$(MAKE) --no-print-directory floorplan GRADE=
	$(PYTHON) scripts/pin_positions.py build/flow/floorplan.def > flow/pins_release_1_0.tcl

# low-power base of release 2.0, GRADE=lp (941 ps) or GRADE=lp_fast (888 ps): release 1.4's function in plain RTL
# with each SRAM clocked only when it is accessed, laid out anew through recovery and the spare stage, then the
# whole sign-off of the spare database, which the base delivers, and the project's own checks on it
.PHONY: lp-base signoff-lp lp-checks lp-equivalence lp-vt-mix lp-views lp-view-checks lp-lef-compare lp-signoff-grade lp_image

LP_VIEW_VARS = VIEW_SOURCE=$(FLOW_DIR)/spares VIEW_DIR=$(FLOW_DIR)/handoff_lp
LP_SPARES := SPARE_CLUSTERS=64 SPARE_CELLS=768
LP_VT_MIX := runs/$(GRADE)_vt_mix.txt

lp-base: final gds recover recover-gds spares spares-gds

signoff-lp: lp-src lp-base
	@mkdir -p $(BACK_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(BACK_DIR)/lp.status
	$(MAKE) --no-print-directory vt-mix clock-report MEASURE_DEF=$(FLOW_DIR)/spares.def CLOCK_DIR=$(BACK_DIR)/clock_lp
	@exit $$(cat $(BACK_DIR)/lp.status)

# the base's netlist against its own RTL
lp-equivalence: lp-base
	$(MAKE) --no-print-directory equivalence EQ_NEEDS= EQ_NETLIST=$(FLOW_DIR)/spares.v EQ_NAME=equivalence_lp

lp-checks: lp-base
	$(MAKE) --no-print-directory -k latency xprop-rtl xprop-scan-fault xprop-netlist xprop-final scan-sim-final scan-spare-fault \
	  spare-check spare-check-fault vt-mix-rvt-fault synth-sdc-check synth-sdc-check-fault \
	  synth-warning-check synth-warning-check-fault $(LP_SPARES) \
	  CHECKS_FINAL_NETLIST=$(FLOW_DIR)/spares.v

lp-vt-mix: lp-base
	@{ echo "generated by 'make lp-vt-mix' (scripts/vt_mix.py $(FLOW_DIR)/spares.def); do not edit"; \
	  $(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/spares.def; } > $(LP_VT_MIX)
	@cat $(LP_VT_MIX)

lp-views: lp-base
	$(MAKE) --no-print-directory views $(LP_VIEW_VARS)
	cp $(FLOW_DIR)/reports/spares/spare_map.tsv $(FLOW_DIR)/handoff_lp/$(TOP)_spare_map.tsv

lp-view-checks:
	$(MAKE) --no-print-directory -k lef-check liberty-check sdc-readback sdc-readback-fault commit-window $(LP_VIEW_VARS) \
	  LIBCHECK_DEF=$(FLOW_DIR)/spares.def LIBCHECK_SPEF=$(FLOW_DIR)/spares.spef LIBCHECK_DIR=$(FLOW_DIR)/libcheck_lp \
	  VIEW_CHECK_DIR=$(FLOW_DIR)/view_checks_lp

lp-lef-compare:
	$(MAKE) --no-print-directory lef-compare $(LP_VIEW_VARS)

# one grade of the base from the RTL to its views, its sign-off and its own checks
lp-signoff-grade: lp-src lp-base lp-views
	@mkdir -p $(BACK_DIR)
	$(MAKE) --no-print-directory signoff-lp; echo $$? > $(BACK_DIR)/lp_grade.status
	$(MAKE) --no-print-directory -k lp-checks lp-view-checks lp-lef-compare lp-equivalence; echo $$? >> $(BACK_DIR)/lp_grade.status
	@cat $(BACK_DIR)/lp_grade.status | tr '\n' ' '; echo '(sign-off, own checks) of $(SIGNOFF_NAME)'
	@! grep -q -v '^0$$' $(BACK_DIR)/lp_grade.status

# the base with a ring around each SRAM clock gate (white), each SRAM branch buffer (yellow) and the clock root's
# buffer (cyan), found by name in the DEF and drawn after the colours are reduced so that they keep their own
LP_RINGS = awk -v pattern='$(1)' -v size=$(2) '$$0 ~ pattern { for (i = 1; i <= NF; i++) if ($$i == "(") { \
  x = $$(i + 1) / 1000 / 354.24 * 900; y = (88.56 - $$(i + 2) / 1000) / 88.56 * 225; \
  printf "circle %.1f,%.1f %.1f,%.1f ", x, y, x + size, y; break } }' $<

lp_image: $(FLOW_DIR)/spares.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE=$(FLOW_DIR)/lp.png openroad -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/lp_image.log 2>&1
	convert $(FLOW_DIR)/lp.png -resize 900x -colors 16 PNG8:doc/images/layout_$(GRADE).png
	convert $(FLOW_DIR)/lp.png -resize 900x -colors 16 +antialias -fill none \
	  -stroke white -strokewidth 3 -draw "$$($(call LP_RINGS,[ ]-[ ]u_buf_[a-z0-9_]*[.]u_sram_(lo|hi)[.]u_gate[.]u_icg[ ],9))" \
	  -stroke yellow -strokewidth 3 -draw "$$($(call LP_RINGS,[ ]-[ ]u_buf_[a-z0-9_]*_sram_clkbuf[0-9]*[ ],7))" \
	  -stroke cyan -strokewidth 3 -draw "$$($(call LP_RINGS,[ ]-[ ]clkbuf_0_clk[ ],7))" \
	  PNG8:doc/images/gates_$(GRADE).png

# power of a sign-off run split by part, with the SRAM clock pulses a cycle of the workload, as a record to commit:
# the base's (make lp-power GRADE=lp) and release 1.4's metal database (make metal-power)
POWER_SPLIT = $(PYTHON) scripts/power_breakdown.py --report $(1)/report.json --instances $(1)/power/instances.tsv \
  --activity $(1)/activity/activity.tcl $(2)

.PHONY: lp-power metal-power lp-ir

# worst supply nodes of the grade's sign-off run and the clock root's and SRAM branches' buffers, as a record to commit
lp-ir:
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_OUT) > $(FLOW_DIR)/ir_worst.txt
	@{ echo "generated by 'make lp-ir' (scripts/ir_worst.py on $(SIGNOFF_OUT)); do not edit"; cat $(FLOW_DIR)/ir_worst.txt; } \
	  > runs/$(GRADE)_ir_worst.txt
	@cat runs/$(GRADE)_ir_worst.txt

lp-power:
	$(call POWER_SPLIT,$(SIGNOFF_OUT),--gated) > $(FLOW_DIR)/power.txt
	@{ echo "generated by 'make lp-power' (scripts/power_breakdown.py on $(SIGNOFF_OUT)); do not edit"; cat $(FLOW_DIR)/power.txt; } \
	  > runs/$(GRADE)_power.txt
	@cat runs/$(GRADE)_power.txt

metal-power:
	$(call POWER_SPLIT,$(METAL_OUT),) > $(FLOW_DIR)/metal_power.txt
	@{ echo "generated by 'make metal-power' (scripts/power_breakdown.py on $(METAL_OUT)); do not edit"; cat $(FLOW_DIR)/metal_power.txt; } \
	  > runs/$(if $(GRADE),$(GRADE)_)metal_power.txt
	@cat runs/$(if $(GRADE),$(GRADE)_)metal_power.txt
