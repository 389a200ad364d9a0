BACK_DIR ?= build/back
BACK_THREADS ?= 8
FINAL_DIR := $(FLOW_DIR)/final
VIEW_DIR := $(FINAL_DIR)/views
VIEW_CORNERS := SS TT FF
CLOCK_CORNERS := SS TT FF
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_OUT ?= build/signoff/rubicon_rot

BACK_LAYPNR := FLOW_DIR=$(FLOW_DIR) laypnr -threads $(BACK_THREADS) -no_splash -exit
BACK_COMMON := constraints/func.sdc flow/settings.tcl flow/corners.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route_global route_detail eco final gds views signoff-full vt-mix clock-report back-faults vt-mix-fault clock-report-fault

cts: $(FLOW_DIR)/cts.odb
route_global: $(FLOW_DIR)/route_global.odb
route_detail: $(FLOW_DIR)/route_detail.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).sdc
gds: $(FINAL_DIR)/$(TOP).gds
views: $(addprefix $(VIEW_DIR)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) $(VIEW_DIR)/$(TOP).lef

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

$(FINAL_DIR)/$(TOP).sdc: constraints/func.sdc
	@mkdir -p $(@D)
	cp $< $@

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

# hand-off views, one corner a session
$(FLOW_DIR)/views.sha: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$@,laypnr,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(BACK_COMMON) flow/views.tcl)

$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/views.sha
	@mkdir -p $(@D)
	CORNER=$* VIEW_DIR=$(VIEW_DIR) $(BACK_LAYPNR) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP)_TT.lib

# the project's own measurements on the final layout
vt-mix: $(FINAL_DIR)/$(TOP).def
	$(PYTHON) scripts/vt_mix.py $<

$(BACK_DIR)/clock/clock_%.rpt: $(FINAL_DIR)/$(TOP).def scripts/clock_report.tcl FORCE
	@mkdir -p $(@D)
	@CLOCK_DEF=$< CLOCK_CORNER=$* CLOCK_REPORT=$@ openroad -no_splash -exit scripts/clock_report.tcl > $(@D)/clock_$*.log 2>&1; \
	  status=$$?; cat $@ 2>/dev/null || tail -20 $(@D)/clock_$*.log; exit $$status

clock-report: $(addprefix $(BACK_DIR)/clock/clock_,$(addsuffix .rpt,$(CLOCK_CORNERS)))

# whole sign-off, then the project's own measurements, which run even when sign-off fails
# the sign-off command stands on a line of its own, since make -n runs every line that calls make
signoff-full: final gds views
	@mkdir -p $(BACK_DIR)
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT); echo $$? > $(BACK_DIR)/signoff.status
	$(MAKE) --no-print-directory vt-mix clock-report
	@exit $$(cat $(BACK_DIR)/signoff.status)

# each measurement once more on a bad input, where it must fail for the reason planted
back-faults: vt-mix-fault clock-report-fault

# every RVT cell of the final DEF made SLVT
vt-mix-fault: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(BACK_DIR)/fault
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)R( |$$)/\1SL\2/' $< > $(BACK_DIR)/fault/all_slvt.def
	@! $(PYTHON) scripts/vt_mix.py $(BACK_DIR)/fault/all_slvt.def > $(BACK_DIR)/fault/vt_mix.log 2>&1
	@grep -m 1 '^FAIL: SLVT' $(BACK_DIR)/fault/vt_mix.log
	@echo "PASS vt-mix-fault: fails with every RVT cell made SLVT"

# the placed DEF, which has no clock tree yet
clock-report-fault: $(FLOW_DIR)/place_detail.def
	@mkdir -p $(BACK_DIR)/fault
	@! CLOCK_DEF=$< CLOCK_CORNER=TT CLOCK_REPORT=$(BACK_DIR)/fault/clock.rpt \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(BACK_DIR)/fault/clock.log 2>&1
	@grep -m 1 '^FAIL: clk: the port drives [0-9]* cells with no clock tree' $(BACK_DIR)/fault/clock.rpt
	@echo "PASS clock-report-fault: fails on the placed layout, which has no clock tree"
