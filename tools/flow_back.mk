BACK_DIR ?= build/back
BACK_THREADS ?= 8
FINAL_DIR := $(FLOW_DIR)/final
VIEW_DIR := $(FLOW_DIR)/handoff_metal
VIEW_CORNERS := SS TT FF
VIEW_SOURCE := $(FLOW_DIR)/metal_eco
CLOCK_CORNERS := SS TT FF
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_OUT ?= build/signoff/rubicon_rot

BACK_LAYPNR := FLOW_DIR=$(FLOW_DIR) laypnr -threads $(BACK_THREADS) -no_splash -exit
BACK_COMMON := $(FUNC_SDC) $(SETTINGS) flow/corners.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route_global route_detail eco final gds views signoff-full signoff-recovery vt-mix clock-report back-faults vt-mix-fault vt-mix-rvt-fault clock-report-fault

cts: $(FLOW_DIR)/cts.odb
route_global: $(FLOW_DIR)/route_global.odb
route_detail: $(FLOW_DIR)/route_detail.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).sdc
gds: $(FINAL_DIR)/$(TOP).gds
views: $(addprefix $(VIEW_DIR)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) $(VIEW_DIR)/$(TOP).lef \
	$(addprefix $(VIEW_DIR)/$(TOP),.gds .def .v _rcmax.spef _rcmin.spef _func.sdc _shift.sdc)

# $(1) stage, $(2) report shown at the end
define back_stage
	$(BACK_LAYPNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(2)
endef

# clock tree
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place_detail.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/place_detail.odb $(BACK_COMMON) flow/cts.tcl)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(call back_stage,cts,cts_summary.rpt)
	@grep -E "SRAM clocks on|CTS-0901" $(FLOW_LOGS)/cts.log

# global routing, which stops on overflow
$(FLOW_DIR)/route_global.sha: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/cts.odb $(BACK_COMMON) flow/route_global.tcl)

$(FLOW_DIR)/route_global.odb: $(FLOW_DIR)/route_global.sha
	$(call back_stage,route_global,route_global_summary.rpt)
	@grep -E "GRT-9010|GRT-0116" $(FLOW_LOGS)/route_global.log | tail -1

# detailed routing
$(FLOW_DIR)/route_detail.sha: $(FLOW_DIR)/route_global.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/route_global.odb $(BACK_COMMON) flow/route_detail.tcl)

$(FLOW_DIR)/route_detail.odb: $(FLOW_DIR)/route_detail.sha
	$(call back_stage,route_detail,route_detail_summary.rpt)

# repair of what the extracted routing still misses, rerouting only the nets it touches
$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/route_detail.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/route_detail.odb $(FLOW_DIR)/route_detail.spef $(BACK_COMMON) flow/eco.tcl)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha
	$(call back_stage,eco,eco_summary.rpt)
	@grep -E "^eco:" $(FLOW_LOGS)/eco.log

# fill and final views
$(FLOW_DIR)/final.sha: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/eco.odb $(BACK_COMMON) flow/finish.tcl)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha
	$(call back_stage,finish,final_summary.rpt)

$(FLOW_DIR)/route_detail.spef: $(FLOW_DIR)/route_detail.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# the copies hang on the database itself, since make does not look again at the date of a file that a rule without
# a recipe stands for, and once left a DEF of an earlier run beside a new netlist
$(FINAL_DIR)/$(TOP).def: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.def $@

$(FINAL_DIR)/$(TOP).v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(FINAL_DIR)/$(TOP).sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

# GDS from the final DEF with the kit's cell layouts; the SRAM has no layout and stays a black box
$(FLOW_DIR)/final_gds.sha: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$@,$(PYTHON_KLAYOUT),$(FLOW_DIR)/final.def scripts/gds_merge.py)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.sha
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FLOW_DIR)/final.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef $(foreach flavor,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fakeram_.*' --out $@ > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/gds.log

$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# hand-off views of the delivered database; timing views one corner a session
$(VIEW_DIR)/views.sha: $(VIEW_SOURCE).odb FORCE
	$(call stamp,$@,laypnr,$(VIEW_SOURCE).odb $(VIEW_SOURCE).spef $(BACK_COMMON) flow/views.tcl tools/views_timer.tcl)

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/views.sha
	@mkdir -p $(@D)
	CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_SOURCE).odb VIEW_SPEF=$(VIEW_SOURCE).spef VIEW_TIMER_SETTINGS=tools/views_timer.tcl \
	  $(BACK_LAYPNR) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP)_TT.lib

$(VIEW_DIR)/$(TOP).gds: $(VIEW_SOURCE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).def $(VIEW_DIR)/$(TOP).v: $(VIEW_DIR)/$(TOP)%: $(VIEW_SOURCE).odb
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE)$* $@

# the kit has one set of extraction rules, so the slow and the fast corner carry the same extraction
$(VIEW_DIR)/$(TOP)_rcmax.spef $(VIEW_DIR)/$(TOP)_rcmin.spef: $(VIEW_SOURCE).odb
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE).spef $@

ifneq ($(filter lp%,$(GRADE)),)
# the base's SDC view of each mode: the router's timer reads the mode's files on the delivered database and writes
# them with every figure as a number and every object by name; scripts/sdc_view.py adds the header and each
# exception's reason from the files
SDC_VIEW_TITLE = $(TOP), low-power base, $(shell echo 'source flow/settings.tcl; puts $$clk_period' | GRADE=$(GRADE) tclsh) ps grade

$(VIEW_DIR)/sdc_views.sha: $(VIEW_SOURCE).odb FORCE
	$(call stamp,$@,laypnr,$(VIEW_SOURCE).odb $(VIEW_SOURCE).spef $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) flow/corners.tcl \
	  flow/sdc_view.tcl scripts/sdc_view.py)

$(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc: $(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/sdc_views.sha
	@mkdir -p $(VIEW_DIR)/raw
	SDC_MODE=$* SDC_VIEW_RAW=$(VIEW_DIR)/raw/$(TOP)_$*.sdc VIEW_DB=$(VIEW_SOURCE).odb VIEW_SPEF=$(VIEW_SOURCE).spef \
	  $(BACK_LAYPNR) flow/sdc_view.tcl > $(FLOW_LOGS)/sdc_view_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/sdc_view_$*.log; exit 1; }
	$(PYTHON) scripts/sdc_view.py --raw $(VIEW_DIR)/raw/$(TOP)_$*.sdc --files $(VIEW_DIR)/raw/$(TOP)_$*.files --mode $* \
	  --title "$(SDC_VIEW_TITLE)" --out $@
else
# the views of the ECO, the spare and the metal database carry the changes' constraints after the mode's
VIEW_SDC_EXTRA := constraints/eco_status.sdc constraints/metal_eco.sdc

$(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEW_SDC_EXTRA)
	@mkdir -p $(@D)
	cat $< $(VIEW_SDC_EXTRA) > $@
endif

# the project's own measurements on a layout, by default the delivered one of release 1.4, the metal database
MEASURE_DEF ?= $(FLOW_DIR)/metal_eco.def
CLOCK_DIR ?= $(BACK_DIR)/clock

vt-mix: $(MEASURE_DEF)
	$(PYTHON) scripts/vt_mix.py $<

$(CLOCK_DIR)/clock_%.rpt: $(MEASURE_DEF) scripts/clock_report.tcl FORCE
	@mkdir -p $(@D)
	@CLOCK_DEF=$< CLOCK_CORNER=$* CLOCK_REPORT=$@ openroad -no_splash -exit scripts/clock_report.tcl > $(@D)/clock_$*.log 2>&1; \
	  status=$$?; cat $@ 2>/dev/null || tail -20 $(@D)/clock_$*.log; exit $$status

clock-report: $(addprefix $(CLOCK_DIR)/clock_,$(addsuffix .rpt,$(CLOCK_CORNERS)))

# whole sign-off of each layout, then the project's own measurements, which run even when sign-off fails
# the sign-off command stands on a line of its own, since make -n runs every line that calls make
SIGNOFF_FLAGS ?= --release
RECOVERY_CONFIG ?= signoff/rubicon_rot_recovery.toml
RECOVERY_OUT ?= build/signoff/rubicon_rot-recovery

signoff-full: final gds
	@mkdir -p $(BACK_DIR)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(BACK_DIR)/signoff.status
	$(MAKE) --no-print-directory vt-mix clock-report MEASURE_DEF=$(FINAL_DIR)/$(TOP).def
	@exit $$(cat $(BACK_DIR)/signoff.status)

signoff-recovery: recover recover-gds
	@mkdir -p $(BACK_DIR)
	signoff run $(RECOVERY_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(RECOVERY_OUT); echo $$? > $(BACK_DIR)/recovery.status
	$(MAKE) --no-print-directory vt-mix clock-report leakage MEASURE_DEF=$(FLOW_DIR)/recover.def CLOCK_DIR=$(BACK_DIR)/clock_recover
	@exit $$(cat $(BACK_DIR)/recovery.status)

# each measurement once more on a bad input, where it must fail for the reason planted
back-faults: vt-mix-fault vt-mix-rvt-fault clock-report-fault

# every RVT cell of the final DEF made SLVT
vt-mix-fault: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(BACK_DIR)/fault
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)R( |$$)/\1SL\2/' $< > $(BACK_DIR)/fault/all_slvt.def
	@! $(PYTHON) scripts/vt_mix.py $(BACK_DIR)/fault/all_slvt.def > $(BACK_DIR)/fault/vt_mix.log 2>&1
	@grep -m 1 '^FAIL: SLVT' $(BACK_DIR)/fault/vt_mix.log
	@echo "PASS vt-mix-fault: fails with every RVT cell made SLVT"

# every RVT cell of a DEF but the spares made LVT: RVT then misses its 30% of all cells and of the cells without
# spares, while SLVT stays as it was; by default the base's spare DEF
VT_FAULT_DEF ?= $(FLOW_DIR)/spares.def

vt-mix-rvt-fault: $(VT_FAULT_DEF)
	@mkdir -p $(BACK_DIR)/fault
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ { / spare_/! s/(_ASAP7_75t_)R( |$$)/\1L\2/ }' $< > $(BACK_DIR)/fault/rvt_to_lvt.def
	@! $(PYTHON) scripts/vt_mix.py $(BACK_DIR)/fault/rvt_to_lvt.def > $(BACK_DIR)/fault/vt_mix_rvt.log 2>&1
	@test $$(grep -c '^FAIL: RVT is [0-9.]*% of the cells, under the target of 30%' $(BACK_DIR)/fault/vt_mix_rvt.log) -eq 2
	@! grep '^FAIL: SLVT' $(BACK_DIR)/fault/vt_mix_rvt.log
	@grep '^FAIL: RVT' $(BACK_DIR)/fault/vt_mix_rvt.log
	@echo "PASS vt-mix-rvt-fault: fails on RVT under 30% of all cells and of the cells without spares, every RVT cell but the spares made LVT"

# the placed DEF, which has no clock tree yet
clock-report-fault: $(FLOW_DIR)/place_detail.def
	@mkdir -p $(BACK_DIR)/fault
	@! CLOCK_DEF=$< CLOCK_CORNER=TT CLOCK_REPORT=$(BACK_DIR)/fault/clock.rpt \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(BACK_DIR)/fault/clock.log 2>&1
	@grep -m 1 '^FAIL: clk: the port drives [0-9]* cells with no clock tree' $(BACK_DIR)/fault/clock.rpt
	@echo "PASS clock-report-fault: fails on the placed layout, which has no clock tree"

# threshold-voltage recovery on a copy of the signed-off final database: RVT swaps of like footprint, no new wires
# RECOVER_FROM holds the start (final.odb, final.spef, final.def), FLOW_DIR gets recover.* and reports/recover
RECOVER_FROM ?= $(FLOW_DIR)
RECOVER_LAYPNR := FLOW_DIR=$(FLOW_DIR) RECOVER_FROM=$(RECOVER_FROM) laypnr -threads 4 -no_splash -exit
RECOVER_REPORTS := $(FLOW_DIR)/reports/recover
RECOVER_VT_MIX ?= runs/recovery_vt_mix.txt
LEAKAGE_CORNERS := SS TT

.PHONY: recover recover-gds leakage recover-vt-mix recover-correlate recover-faults recover-fault leakage-fault

recover: $(FLOW_DIR)/recover.odb
recover-gds: $(FLOW_DIR)/recover.gds
leakage: $(foreach layout,start recover,$(foreach corner,$(LEAKAGE_CORNERS),$(RECOVER_REPORTS)/leakage_$(layout)_$(corner).rpt))

# swaps timed in func mode, then shift mode with take-backs and the views, then the report of the result
$(FLOW_DIR)/recover.sha: $(RECOVER_FROM)/final.odb FORCE
	$(call stamp,$@,laypnr,$(RECOVER_FROM)/final.odb $(RECOVER_FROM)/final.spef $(BACK_COMMON) constraints/shift.sdc flow/recover.tcl)

$(FLOW_DIR)/recover.odb: $(FLOW_DIR)/recover.sha
	@mkdir -p $(FLOW_LOGS)
	@for step in swap shift report; do \
	  RECOVER_STEP=$$step $(RECOVER_LAYPNR) flow/recover.tcl > $(FLOW_LOGS)/recover_$$step.log 2>&1 || { tail -30 $(FLOW_LOGS)/recover_$$step.log; rm -f $@; exit 1; }; \
	  grep "^recover:" $(FLOW_LOGS)/recover_$$step.log | grep -v ": trial "; \
	done
	@cat $(RECOVER_REPORTS)/recover_classes.rpt

$(FLOW_DIR)/recover.def $(FLOW_DIR)/recover.v $(FLOW_DIR)/recover.spef: $(FLOW_DIR)/recover.odb

$(FLOW_DIR)/recover_gds.sha: $(FLOW_DIR)/recover.def FORCE
	$(call stamp,$@,$(PYTHON_KLAYOUT),$(FLOW_DIR)/recover.def scripts/gds_merge.py)

$(FLOW_DIR)/recover.gds: $(FLOW_DIR)/recover_gds.sha
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FLOW_DIR)/recover.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef $(foreach flavor,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fakeram_.*' --out $@ > $(FLOW_LOGS)/recover_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/recover_gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/recover_gds.log

# leakage and total power of the start and the recovered layout, with the same activity
leakage_layout = $(if $(filter start,$(1)),$(RECOVER_FROM)/final,$(FLOW_DIR)/recover)

$(RECOVER_REPORTS)/leakage_%.rpt: scripts/leakage_report.tcl $(FLOW_DIR)/recover.odb
	@mkdir -p $(@D)
	LEAKAGE_DEF=$(call leakage_layout,$(word 1,$(subst _, ,$*))).def LEAKAGE_SPEF=$(call leakage_layout,$(word 1,$(subst _, ,$*))).spef \
	  LEAKAGE_CORNER=$(word 2,$(subst _, ,$*)) LEAKAGE_REPORT=$@ \
	  openroad -threads 1 -no_splash -exit scripts/leakage_report.tcl > $(@D)/leakage_$*.log 2>&1 || { tail -5 $(@D)/leakage_$*.log; exit 1; }
	@cat $@

# the start layout's endpoint slack as the recovery reads it, against sign-off's table of the same layout
recover-correlate: $(RECOVER_FROM)/final.odb
	@mkdir -p $(FLOW_LOGS)
	RECOVER_STEP=correlate $(RECOVER_LAYPNR) flow/recover.tcl > $(FLOW_LOGS)/recover_correlate.log 2>&1 || { tail -30 $(FLOW_LOGS)/recover_correlate.log; exit 1; }
	@grep "^recover:" $(FLOW_LOGS)/recover_correlate.log
	$(PYTHON) scripts/slack_correlation.py $(RECOVER_REPORTS)/stage_slack.tsv $(SIGNOFF_OUT)/timing/func/SS/sta.tsv $(SIGNOFF_OUT)/timing/func/FF/sta.tsv

# Vt mix of the recovered layout, written as a record to commit
recover-vt-mix: $(FLOW_DIR)/recover.odb
	@{ echo "generated by 'make recover-vt-mix' (scripts/vt_mix.py $(FLOW_DIR)/recover.def); do not edit"; \
	  $(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/recover.def; } > $(RECOVER_VT_MIX)
	@cat $(RECOVER_VT_MIX)

# each stop of the recovery once on a bad input
recover-faults: recover-fault leakage-fault

# a setup margin that the start layout cannot meet
recover-fault: $(RECOVER_FROM)/final.odb
	@mkdir -p $(FLOW_DIR)/fault $(RECOVER_REPORTS)
	@! RECOVER_STEP=swap RECOVER_SETUP_MARGIN=200 $(RECOVER_LAYPNR) flow/recover.tcl > $(FLOW_DIR)/fault/recover.log 2>&1
	@grep -m 1 '^recover: FAIL: the start layout misses the margins' $(FLOW_DIR)/fault/recover.log
	@echo "PASS recover-fault: stops when the start layout misses the setup margin"

# a start DEF with one more cell, a decap, which has no Liberty view
leakage-fault: $(RECOVER_FROM)/final.def
	@mkdir -p $(FLOW_DIR)/fault
	@awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; print "    - fault_decap DECAPx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"; next } { print }' $< > $(FLOW_DIR)/fault/unmapped.def
	@! LEAKAGE_DEF=$(FLOW_DIR)/fault/unmapped.def LEAKAGE_SPEF=$(RECOVER_FROM)/final.spef LEAKAGE_CORNER=TT LEAKAGE_REPORT=$(FLOW_DIR)/fault/leakage.rpt \
	  openroad -threads 1 -no_splash -exit scripts/leakage_report.tcl > $(FLOW_DIR)/fault/leakage.log 2>&1
	@grep -m 1 '^FAIL: no Liberty view' $(FLOW_DIR)/fault/leakage.log
	@echo "PASS leakage-fault: fails on a cell without a Liberty view"

# functional ECO of release 1.2 on the recovered database: the patched RTL's netlist, the scripted stage, its GDS,
# its views and its sign-off
ECO_FLOW_DIR := $(FLOW_DIR)/eco
ECO_NETLIST := $(ECO_FLOW_DIR)/synth/$(TOP).v
ECO_CONFIG ?= signoff/$(SIGNOFF_NAME)_eco.toml
ECO_OUT ?= build/signoff/$(SIGNOFF_NAME)-eco
ECO_CHECKS_DIR := $(FLOW_DIR)/checks_eco
ECO_VT_MIX ?= runs/$(if $(GRADE),$(GRADE)_)eco_vt_mix.txt

.PHONY: eco-synth eco-status eco-status-gds recover-views recover-view-checks recover-lef-compare eco-checks eco-equivalence eco-vt-mix signoff-eco

eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL)"

eco-status: $(FLOW_DIR)/eco_status.odb
eco-status-gds: $(FLOW_DIR)/eco_status.gds

$(FLOW_DIR)/eco_status.sha: $(FLOW_DIR)/recover.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/recover.odb $(FLOW_DIR)/recover.spef $(BACK_COMMON) constraints/eco_status.sdc flow/eco_status.tcl)

$(FLOW_DIR)/eco_status.odb: $(FLOW_DIR)/eco_status.sha
	$(BACK_LAYPNR) flow/eco_status.tcl > $(FLOW_LOGS)/eco_status.log 2>&1 || { tail -30 $(FLOW_LOGS)/eco_status.log; rm -f $@; exit 1; }
	@grep "^eco:" $(FLOW_LOGS)/eco_status.log
	@cat $(FLOW_DIR)/reports/eco_status/after.rpt

$(FLOW_DIR)/eco_status.def $(FLOW_DIR)/eco_status.v $(FLOW_DIR)/eco_status.spef: $(FLOW_DIR)/eco_status.odb

$(FLOW_DIR)/eco_status_gds.sha: $(FLOW_DIR)/eco_status.def FORCE
	$(call stamp,$@,$(PYTHON_KLAYOUT),$(FLOW_DIR)/eco_status.def scripts/gds_merge.py)

$(FLOW_DIR)/eco_status.gds: $(FLOW_DIR)/eco_status_gds.sha
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FLOW_DIR)/eco_status.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef $(foreach flavor,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fakeram_.*' --out $@ > $(FLOW_LOGS)/eco_status_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_status_gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/eco_status_gds.log

# release 1.1's hand-off views, of the recovered database, and their checks; 'make views' and 'make view-checks'
# are those of the spare database, which release 1.3 delivers
RECOVER_VIEW_VARS = VIEW_SOURCE=$(FLOW_DIR)/recover VIEW_DIR=$(FLOW_DIR)/handoff VIEW_SDC_EXTRA=

recover-views: recover recover-gds
	$(MAKE) --no-print-directory views $(RECOVER_VIEW_VARS)

recover-view-checks:
	$(MAKE) --no-print-directory -k lef-check liberty-check $(RECOVER_VIEW_VARS) \
	  LIBCHECK_DEF=$(FLOW_DIR)/recover.def LIBCHECK_SPEF=$(FLOW_DIR)/recover.spef LIBCHECK_DIR=$(FLOW_DIR)/libcheck_recover \
	  VIEW_CHECK_DIR=$(FLOW_DIR)/view_checks_recover

recover-lef-compare:
	$(MAKE) --no-print-directory lef-compare $(RECOVER_VIEW_VARS)

# the ECO netlist against the patched RTL
eco-equivalence: eco-synth eco-status
	$(MAKE) --no-print-directory eqcheck FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL)" EQ_NEEDS= \
	  EQ_NETLIST=$(FLOW_DIR)/eco_status.v EQ_NAME=eqcheck_layout

# the project's own checks on the patched RTL, its netlist and the ECO database
eco-checks:
	$(MAKE) --no-print-directory -k latency xprop-rtl xprop-netlist xprop-final scan-sim-final CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  CHECKS_RTL="$(ECO_RTL)" CHECKS_SYNTH_NETLIST=$(ECO_NETLIST) CHECKS_FINAL_NETLIST=$(FLOW_DIR)/eco_status.v

eco-vt-mix: $(FLOW_DIR)/eco_status.odb
	@{ echo "generated by 'make eco-vt-mix' (scripts/vt_mix.py $(FLOW_DIR)/eco_status.def); do not edit"; \
	  $(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/eco_status.def; } > $(ECO_VT_MIX)
	@cat $(ECO_VT_MIX)

signoff-eco: eco-synth eco-status eco-status-gds
	@mkdir -p $(BACK_DIR)
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_OUT); echo $$? > $(BACK_DIR)/eco.status
	$(MAKE) --no-print-directory vt-mix clock-report MEASURE_DEF=$(FLOW_DIR)/eco_status.def CLOCK_DIR=$(BACK_DIR)/clock_eco
	@exit $$(cat $(BACK_DIR)/eco.status)

# spare cells of release 1.3 on the ECO database: the scripted stage, its GDS and its sign-off
SPARES_CONFIG ?= signoff/$(SIGNOFF_NAME)_spares.toml
SPARES_OUT ?= build/signoff/$(SIGNOFF_NAME)-spares

.PHONY: spares spares-gds signoff-spares

spares: $(FLOW_DIR)/spares.odb
spares-gds: $(FLOW_DIR)/spares.gds

# placement and tie routing with func timing, then shift timing in a session of its own
# the low-power base takes its spares on its recovered database
SPARES_FROM := $(if $(filter lp%,$(GRADE)),recover,eco_status)

$(FLOW_DIR)/spares.sha: $(FLOW_DIR)/$(SPARES_FROM).odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/$(SPARES_FROM).odb $(FLOW_DIR)/$(SPARES_FROM).spef $(BACK_COMMON) constraints/shift.sdc constraints/eco_status.sdc flow/spares.tcl)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.sha
	@mkdir -p $(FLOW_LOGS)
	@for step in place shift; do \
	  SPARES_STEP=$$step $(BACK_LAYPNR) flow/spares.tcl > $(FLOW_LOGS)/spares_$$step.log 2>&1 || { tail -30 $(FLOW_LOGS)/spares_$$step.log; rm -f $@; exit 1; }; \
	  grep "^spares:" $(FLOW_LOGS)/spares_$$step.log; \
	done
	@cat $(FLOW_DIR)/reports/spares/after.rpt

$(FLOW_DIR)/spares.def $(FLOW_DIR)/spares.v $(FLOW_DIR)/spares.spef: $(FLOW_DIR)/spares.odb

$(FLOW_DIR)/spares_gds.sha: $(FLOW_DIR)/spares.def FORCE
	$(call stamp,$@,$(PYTHON_KLAYOUT),$(FLOW_DIR)/spares.def scripts/gds_merge.py)

$(FLOW_DIR)/spares.gds: $(FLOW_DIR)/spares_gds.sha
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FLOW_DIR)/spares.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef $(foreach flavor,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fakeram_.*' --out $@ > $(FLOW_LOGS)/spares_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/spares_gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/spares_gds.log

signoff-spares: eco-synth spares spares-gds
	@mkdir -p $(BACK_DIR)
	signoff run $(SPARES_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SPARES_OUT); echo $$? > $(BACK_DIR)/spares.status
	$(MAKE) --no-print-directory vt-mix clock-report MEASURE_DEF=$(FLOW_DIR)/spares.def CLOCK_DIR=$(BACK_DIR)/clock_spares
	@exit $$(cat $(BACK_DIR)/spares.status)

# the stage's check of unclocked register pins once on a bad input: a functional flip-flop without its clock
.PHONY: spares-fault
spares-fault: $(FLOW_DIR)/spares.odb
	@mkdir -p $(FLOW_DIR)/fault
	@! SPARES_STEP=shift SPARES_FAULT=unclocked $(BACK_LAYPNR) flow/spares.tcl > $(FLOW_DIR)/fault/spares.log 2>&1
	@grep -m 1 "^Error: .*spares: unclocked register pins other than the spares' clock pins: {u_" $(FLOW_DIR)/fault/spares.log
	@echo "PASS spares-fault: fails with a functional flip-flop unclocked"

# release 1.2's hand-off views, of the ECO database, and their checks
ECO_VIEW_VARS = VIEW_SOURCE=$(FLOW_DIR)/eco_status VIEW_DIR=$(FLOW_DIR)/handoff_eco

.PHONY: eco-views eco-view-checks eco-lef-compare spares-views spares-view-checks spares-lef-compare spares-checks spares-equivalence spares-vt-mix

eco-views: eco-status eco-status-gds
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-view-checks:
	$(MAKE) --no-print-directory -k lef-check liberty-check $(ECO_VIEW_VARS) \
	  LIBCHECK_DEF=$(FLOW_DIR)/eco_status.def LIBCHECK_SPEF=$(FLOW_DIR)/eco_status.spef LIBCHECK_DIR=$(FLOW_DIR)/libcheck_eco \
	  VIEW_CHECK_DIR=$(FLOW_DIR)/view_checks_eco

eco-lef-compare:
	$(MAKE) --no-print-directory lef-compare $(ECO_VIEW_VARS)

# hand-off views of the spare database with the spare map for a later metal change
SPARES_VIEW_VARS = VIEW_SOURCE=$(FLOW_DIR)/spares VIEW_DIR=$(FLOW_DIR)/handoff_spares VIEW_SDC_EXTRA=constraints/eco_status.sdc

spares-views: spares spares-gds
	$(MAKE) --no-print-directory views $(SPARES_VIEW_VARS)
	cp $(FLOW_DIR)/reports/spares/spare_map.tsv $(FLOW_DIR)/handoff_spares/$(TOP)_spare_map.tsv

spares-view-checks:
	$(MAKE) --no-print-directory -k lef-check liberty-check $(SPARES_VIEW_VARS) \
	  LIBCHECK_DEF=$(FLOW_DIR)/spares.def LIBCHECK_SPEF=$(FLOW_DIR)/spares.spef LIBCHECK_DIR=$(FLOW_DIR)/libcheck_spares \
	  VIEW_CHECK_DIR=$(FLOW_DIR)/view_checks_spares

spares-lef-compare:
	$(MAKE) --no-print-directory lef-compare $(SPARES_VIEW_VARS)

# the spare netlist against the patched RTL
spares-equivalence: eco-synth spares
	$(MAKE) --no-print-directory eqcheck FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL)" EQ_NEEDS= \
	  EQ_NETLIST=$(FLOW_DIR)/spares.v EQ_NAME=eqcheck_spares

# the project's own checks on the spare database, the spare check and the scan tracer each once more on a bad input
SPARES_CHECKS_DIR := $(FLOW_DIR)/checks_spares
SPARES_VT_MIX ?= runs/$(if $(GRADE),$(GRADE)_)spares_vt_mix.txt

spares-checks: spares
	$(MAKE) --no-print-directory -k xprop-final scan-sim-final scan-spare-fault spare-check spare-check-fault \
	  CHECKS_DIR=$(SPARES_CHECKS_DIR) CHECKS_FINAL_NETLIST=$(FLOW_DIR)/spares.v

spares-vt-mix: $(FLOW_DIR)/spares.odb
	@{ echo "generated by 'make spares-vt-mix' (scripts/vt_mix.py $(FLOW_DIR)/spares.def); do not edit"; \
	  $(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/spares.def; } > $(SPARES_VT_MIX)
	@cat $(SPARES_VT_MIX)

# metal-only ECO of release 1.4 on the spare database: the RTL with both patches synthesized, the scripted stage in
# four sessions (connections, routing of the changed nets with every other wire held, splice, timing), its GDS, its
# views and its sign-off
METAL_FLOW_DIR := $(FLOW_DIR)/metal
METAL_NETLIST := $(METAL_FLOW_DIR)/synth/$(TOP).v
METAL_CONFIG ?= signoff/$(SIGNOFF_NAME)_metal.toml
METAL_OUT ?= build/signoff/$(SIGNOFF_NAME)-metal
METAL_CHECKS_DIR := $(FLOW_DIR)/checks_metal
METAL_VT_MIX ?= runs/$(if $(GRADE),$(GRADE)_)metal_vt_mix.txt
METAL_VIEW_VARS = VIEW_SOURCE=$(FLOW_DIR)/metal_eco VIEW_DIR=$(FLOW_DIR)/handoff_metal \
  VIEW_SDC_EXTRA="constraints/eco_status.sdc constraints/metal_eco.sdc"

.PHONY: metal-synth metal-eco metal-eco-gds signoff-metal metal-views metal-view-checks metal-lef-compare \
  metal-equivalence metal-checks metal-vt-mix metal-fault

metal-synth: metal-src
	$(MAKE) --no-print-directory synth FLOW_DIR=$(METAL_FLOW_DIR) RTL_FILES="$(METAL_RTL)"

metal-eco: $(FLOW_DIR)/metal_eco.odb
metal-eco-gds: $(FLOW_DIR)/metal_eco.gds

$(FLOW_DIR)/metal_eco.sha: $(FLOW_DIR)/spares.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/spares.odb $(FLOW_DIR)/spares.spef $(BACK_COMMON) constraints/shift.sdc \
	  constraints/eco_status.sdc constraints/metal_eco.sdc flow/metal_eco.tcl scripts/def_splice.py)

$(FLOW_DIR)/metal_eco.odb: $(FLOW_DIR)/metal_eco.sha
	@mkdir -p $(FLOW_LOGS)
	@for step in edit route splice finish shift; do \
	  if [ $$step = splice ]; then \
	    $(PYTHON) scripts/def_splice.py --base $(FLOW_DIR)/metal_edit.def --routed $(FLOW_DIR)/metal_route.def \
	      --nets $(FLOW_DIR)/metal_edit_nets.txt --out $(FLOW_DIR)/metal_eco.def || { rm -f $@; exit 1; }; \
	    continue; \
	  fi; \
	  METAL_STEP=$$step $(BACK_LAYPNR) flow/metal_eco.tcl > $(FLOW_LOGS)/metal_eco_$$step.log 2>&1 || { tail -30 $(FLOW_LOGS)/metal_eco_$$step.log; rm -f $@; exit 1; }; \
	  grep "^metal:" $(FLOW_LOGS)/metal_eco_$$step.log | grep -v "QN polarity"; \
	done
	@cat $(FLOW_DIR)/reports/metal_eco/after.rpt

$(FLOW_DIR)/metal_eco.def $(FLOW_DIR)/metal_eco.v $(FLOW_DIR)/metal_eco.spef: $(FLOW_DIR)/metal_eco.odb

$(FLOW_DIR)/metal_eco_gds.sha: $(FLOW_DIR)/metal_eco.def FORCE
	$(call stamp,$@,$(PYTHON_KLAYOUT),$(FLOW_DIR)/metal_eco.def scripts/gds_merge.py)

$(FLOW_DIR)/metal_eco.gds: $(FLOW_DIR)/metal_eco_gds.sha
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FLOW_DIR)/metal_eco.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef $(foreach flavor,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fakeram_.*' --out $@ > $(FLOW_LOGS)/metal_eco_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/metal_eco_gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/metal_eco_gds.log

signoff-metal: metal-synth metal-eco metal-eco-gds
	@mkdir -p $(BACK_DIR)
	signoff run $(METAL_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(METAL_OUT); echo $$? > $(BACK_DIR)/metal.status
	$(MAKE) --no-print-directory vt-mix clock-report MEASURE_DEF=$(FLOW_DIR)/metal_eco.def CLOCK_DIR=$(BACK_DIR)/clock_metal
	@exit $$(cat $(BACK_DIR)/metal.status)

# hand-off views of the metal database, which release 1.4 delivers, with the spare map of what the change used
metal-views: metal-eco metal-eco-gds
	$(MAKE) --no-print-directory views $(METAL_VIEW_VARS)
	$(PYTHON) scripts/metal_spare_map.py $(FLOW_DIR)/reports/spares/spare_map.tsv $(FLOW_DIR)/reports/metal_eco/used.tsv \
	  > $(FLOW_DIR)/handoff_metal/$(TOP)_spare_map.tsv

metal-view-checks:
	$(MAKE) --no-print-directory -k lef-check liberty-check $(METAL_VIEW_VARS) \
	  LIBCHECK_DEF=$(FLOW_DIR)/metal_eco.def LIBCHECK_SPEF=$(FLOW_DIR)/metal_eco.spef LIBCHECK_DIR=$(FLOW_DIR)/libcheck_metal \
	  VIEW_CHECK_DIR=$(FLOW_DIR)/view_checks_metal

metal-lef-compare:
	$(MAKE) --no-print-directory lef-compare $(METAL_VIEW_VARS)

# the metal netlist against the RTL with both patches; the used spare flip-flops take their registers' names in a
# copy of the netlist from the stage's record, since the checker pairs registers by name
metal-equivalence: metal-synth metal-eco
	$(PYTHON) scripts/metal_rename.py $(FLOW_DIR)/metal_eco.v $(FLOW_DIR)/reports/metal_eco/used.tsv $(METAL_NETLIST) \
	  > $(FLOW_DIR)/metal_eco_named.v
	$(MAKE) --no-print-directory eqcheck FLOW_DIR=$(METAL_FLOW_DIR) RTL_FILES="$(METAL_RTL)" EQ_NEEDS= \
	  EQ_NETLIST=$(FLOW_DIR)/metal_eco_named.v EQ_NAME=eqcheck_metal

# the project's own checks on the metal database
metal-checks: metal-eco
	$(MAKE) --no-print-directory -k latency xprop-rtl xprop-netlist xprop-final scan-sim-final metal-scan-check metal-scan-fault \
	  metal-spare-check metal-spare-check-fault metal-net-changes metal-net-changes-fault CHECKS_DIR=$(METAL_CHECKS_DIR) \
	  CHECKS_RTL="$(METAL_RTL)" CHECKS_SYNTH_NETLIST=$(METAL_NETLIST) CHECKS_FINAL_NETLIST=$(FLOW_DIR)/metal_eco.v

metal-vt-mix: $(FLOW_DIR)/metal_eco.odb
	@{ echo "generated by 'make metal-vt-mix' (scripts/vt_mix.py $(FLOW_DIR)/metal_eco.def); do not edit"; \
	  $(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/metal_eco.def; } > $(METAL_VT_MIX)
	@cat $(METAL_VT_MIX)
