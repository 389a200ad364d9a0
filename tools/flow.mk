FLOW_DIR ?= build/flow
TOP ?= rubicon_rot
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

DESIGN_JSON ?= $(if $(GRADE),design_$(GRADE).json,design.json)
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_FILES := rtl/rot_pkg.sv $(filter-out rtl/rot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
RTL_INCLUDES := $(wildcard rtl/*.svh)
SETTINGS := flow/settings.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl) $(if $(filter lp_fast,$(GRADE)),flow/grade_fast.tcl flow/grade_lp.tcl)
# the low-power base's stages also read the bounds of its two status flags
FUNC_SDC := constraints/func.sdc $(if $(filter lp%,$(GRADE)),constraints/eco_status.sdc constraints/status_tlast.sdc)
SHIFT_SDC := constraints/shift.sdc $(if $(filter lp%,$(GRADE)),constraints/eco_status.sdc constraints/status_tlast.sdc)

SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_LOGS := $(FLOW_DIR)/logs
SYNTH := TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)"
LAYPNR := FLOW_DIR=$(FLOW_DIR) TOP=$(TOP) NETLIST=$(NETLIST) laypnr -threads $(THREADS) -no_splash -exit

# a stamp holds the tool version and the checksums of a step's inputs, and is rewritten only when they change; the
# temporary file is named by the shell's process, so that two makes that check one stamp at once do not race
define stamp
	@mkdir -p $(dir $(1)) $(FLOW_LOGS)
	@{ $(2) --version 2>&1 | head -1; sha256sum $(3); } > $(1).$$$$.new; \
	  if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv -f $(1).$$$$.new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: synth floorplan pdn place_global scan_stitch place_detail flow eqcheck placed_image flow_clean FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place_global: $(FLOW_DIR)/place_global.odb
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
place_detail: $(FLOW_DIR)/place_detail.odb
flow: place_detail

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,gatesyn,$(RTL_FILES) $(RTL_INCLUDES) $(FUNC_SDC) tools/synth.tcl $(SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH) gatesyn tools/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	$(SYNTH) COUNT_UNITS=1 gatesyn tools/synth.tcl > $(FLOW_LOGS)/synth_units.log 2>&1 || { tail -30 $(FLOW_LOGS)/synth_units.log; exit 1; }
	@grep -E "SDC-002|FLOW-04[0-2]" $(FLOW_LOGS)/synth.log || true
	@cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/flavors.txt
	@grep -E "^worst|^total" $(SYNTH_DIR)/results.txt

# the constraint files that synthesis read, and those in its stamp, against the mode's list in the settings
MODE_FUNC_SDC = $(shell echo 'source flow/settings.tcl; puts $$func_sdc' | GRADE=$(GRADE) tclsh)
MODE_SHIFT_SDC = $(shell echo 'source flow/settings.tcl; puts $$shift_sdc' | GRADE=$(GRADE) tclsh)
SDC_CHECK = $(PYTHON) scripts/sdc_check.py --mode "$(MODE_FUNC_SDC)" --stamped "$(FUNC_SDC)"
SDC_FAULT_DIR := $(SYNTH_DIR)/fault

.PHONY: synth-sdc-check synth-sdc-check-fault
synth-sdc-check: $(NETLIST)
	$(SDC_CHECK) --read $(SYNTH_DIR)/sdc_read.txt --read $(SYNTH_DIR)/units_sdc_read.txt --stamp $(SYNTH_DIR)/inputs.sha

# the check on a record and a stamp that lack the mode's last file, as synthesis read and stamped func.sdc alone
synth-sdc-check-fault: $(NETLIST)
	@mkdir -p $(SDC_FAULT_DIR)
	@head -n -1 $(SYNTH_DIR)/sdc_read.txt > $(SDC_FAULT_DIR)/sdc_read.txt
	@grep -v -F "$(lastword $(FUNC_SDC))" $(SYNTH_DIR)/inputs.sha > $(SDC_FAULT_DIR)/inputs.sha
	@! $(SDC_CHECK) --read $(SDC_FAULT_DIR)/sdc_read.txt > $(SDC_FAULT_DIR)/read.log
	@grep -m 1 "^FAIL: .*sdc_read.txt: read .*, the mode has" $(SDC_FAULT_DIR)/read.log
	@! $(SDC_CHECK) --stamp $(SDC_FAULT_DIR)/inputs.sha > $(SDC_FAULT_DIR)/stamp.log
	@grep -m 1 "^FAIL: .*inputs.sha: stamps .*, the mode has" $(SDC_FAULT_DIR)/stamp.log
	@echo "PASS synth-sdc-check-fault: fails on a record and on a stamp without $(lastword $(FUNC_SDC))"

# The netlist's synthesis run must warn of nothing and must have ended its self-check proof. Synthesis ties a port
# or wire without a driver low and warns (WIR-001), so the netlist of an RTL whose scan_out is left undriven is the
# same as that of the RTL that drives it low; this warning is the only trace of it after the RTL.
define synth_warning_check
	test -f $(1) || { echo "FAIL synth-warning-check: no log $(1)"; exit 1; }; \
	grep -q '^Note: \[PROOF-001\] self-check: proved' $(1) || { echo "FAIL synth-warning-check: $(1) has no proof note"; exit 1; }; \
	count=$$(grep -c -i -E '^(warning|error)' $(1)); \
	if [ $$count -ne 0 ]; then grep -i -E '^(warning|error)' $(1) | head -5; echo "FAIL synth-warning-check: $$count warning lines in $(1)"; exit 1; fi; \
	echo "PASS synth-warning-check: no warning in $(1)"
endef

.PHONY: synth-warning-check synth-warning-check-fault
synth-warning-check: $(NETLIST)
	@$(call synth_warning_check,$(FLOW_LOGS)/synth.log)

# the check on a copy of the log with the warning that synthesis gives the RTL without the line driving scan_out low,
# and on a copy cut short before the proof
synth-warning-check-fault: $(NETLIST)
	@mkdir -p $(SDC_FAULT_DIR)
	@sed '$$i Warning: [WIR-001] rtl_lp/rubicon_rot.sv:26: scan_out[15:0] is read but has no driver' $(FLOW_LOGS)/synth.log > $(SDC_FAULT_DIR)/synth_undriven.log
	@! ( $(call synth_warning_check,$(SDC_FAULT_DIR)/synth_undriven.log) ) > $(SDC_FAULT_DIR)/undriven.log
	@grep -m 1 "^FAIL synth-warning-check: 1 warning lines in" $(SDC_FAULT_DIR)/undriven.log
	@sed '/PROOF-001/,$$d' $(FLOW_LOGS)/synth.log > $(SDC_FAULT_DIR)/synth_cut.log
	@! ( $(call synth_warning_check,$(SDC_FAULT_DIR)/synth_cut.log) ) > $(SDC_FAULT_DIR)/cut.log
	@grep -m 1 "^FAIL synth-warning-check: .* has no proof note" $(SDC_FAULT_DIR)/cut.log
	@echo "PASS synth-warning-check-fault: fails on a log with a net without a driver and on one cut before the proof"

# layout stages, each from the database of the one before
# a stage depends on its stamp alone, so it runs again only when the content of its inputs changes
$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$@,laypnr,$(NETLIST) $(SETTINGS) $(wildcard flow/pins_*.tcl) flow/floorplan.tcl flow/scan_swap.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(LAYPNR) flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -30 $(FLOW_LOGS)/floorplan.log; exit 1; }

$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/floorplan.odb $(FUNC_SDC) $(SETTINGS) flow/pdn.tcl)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha
	$(LAYPNR) flow/pdn.tcl > $(FLOW_LOGS)/pdn.log 2>&1 || { tail -30 $(FLOW_LOGS)/pdn.log; exit 1; }

$(FLOW_DIR)/place_global.sha: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/pdn.odb $(FUNC_SDC) $(SETTINGS) flow/place_global.tcl)

$(FLOW_DIR)/place_global.odb: $(FLOW_DIR)/place_global.sha
	$(LAYPNR) flow/place_global.tcl > $(FLOW_LOGS)/place_global.log 2>&1 || { tail -30 $(FLOW_LOGS)/place_global.log; exit 1; }
	@! grep -E "STA-036[0-9]|not found" $(FLOW_LOGS)/place_global.log || { echo "place_global: a constraint matches nothing"; rm -f $@; exit 1; }

$(FLOW_DIR)/scan_stitch.sha: $(FLOW_DIR)/place_global.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/place_global.odb $(FUNC_SDC) $(SETTINGS) flow/scan_stitch.tcl)

$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.sha
	$(LAYPNR) flow/scan_stitch.tcl > $(FLOW_LOGS)/scan_stitch.log 2>&1 || { tail -30 $(FLOW_LOGS)/scan_stitch.log; exit 1; }

$(FLOW_DIR)/place_detail.sha: $(FLOW_DIR)/scan_stitch.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/scan_stitch.odb $(FUNC_SDC) $(SETTINGS) flow/place_detail.tcl)

$(FLOW_DIR)/place_detail.odb: $(FLOW_DIR)/place_detail.sha
	$(LAYPNR) flow/place_detail.tcl > $(FLOW_LOGS)/place_detail.log 2>&1 || { tail -30 $(FLOW_LOGS)/place_detail.log; exit 1; }
	@cat $(FLOW_DIR)/reports/place_summary.rpt

flow_clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha $(FLOW_DIR)/reports $(FLOW_LOGS)

# equivalence of the placed netlist with the RTL
# the checker refuses links and inputs in its own folder, so it runs in the real build folder with its inputs one level down
EQ_NETLIST ?= $(FLOW_DIR)/place_detail.v
EQ_NAME ?= eqcheck
EQ_DIR = $(realpath $(FLOW_DIR))/$(EQ_NAME)
EQ_LIBS = $(shell echo 'source flow/settings.tcl; puts "$$slow_libs $$macro_lib"' | tclsh)

EQ_NEEDS ?= $(FLOW_DIR)/place_detail.odb

eqcheck: $(EQ_NEEDS) $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	gatesyn ref --top $(TOP) -I rtl $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(FLOW_LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(FLOW_LOGS)/eqcheck_ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\);/);/; s/\bscan_out\s*,\s*//; s/\boutput (\[15:0\] )?scan_out;/wire $$1scan_out;/' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	for lib in $(EQ_LIBS); do case $$lib in *.gz) gunzip -c $$lib > $(EQ_DIR)/in/lib/$$(basename $$lib .gz);; *) cp $$lib $(EQ_DIR)/in/lib/;; esac; done
	{ cat tools/eqcheck.yaml; echo "liberty_files: [$$(cd $(EQ_DIR) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd,)]"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h -m 1 "Verdict" $(EQ_DIR)/run.log || tail -5 $(EQ_DIR)/run.log; exit $$status

# cells are drawn only from about 1,400 pixels across, so the picture is taken there and then reduced to 16 colours
placed_image: $(FLOW_DIR)/place_detail.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/place_detail.def IMAGE=$(FLOW_DIR)/placed.png \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/image.log 2>&1
	convert $(FLOW_DIR)/placed.png -colors 16 PNG8:doc/images/placed.png

include scripts/check_floorplan.mk

# tool-neutral names of the equivalence steps, on the placed and on the routed netlist
.PHONY: equivalence equivalence-final
equivalence: eqcheck

equivalence-final: final
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(FLOW_DIR)/final/$(TOP).v EQ_NAME=eqcheck_final
