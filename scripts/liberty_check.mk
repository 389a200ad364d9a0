VIEW_DIR ?= $(FLOW_DIR)/handoff_eco
LIBCHECK_DEF ?= $(FLOW_DIR)/metal_eco.def
LIBCHECK_SPEF ?= $(FLOW_DIR)/metal_eco.spef
LIBCHECK_DIR ?= $(FLOW_DIR)/libcheck
LIBCHECK_CORNERS := SS TT FF
LIBCHECK_THREADS ?= 4

# limits of the view against flat timing, in ps
# views written with the router's timer taking the inputs of a gate that carry one signal as switching together had
# hold arcs of m_axis_tready up to 19.6 ps harsher than flat timing; written with that off, every arc agrees within
# 1.2 ps, so both sides are held to 5 ps
LIBCHECK_OPTIMISM ?= 5
LIBCHECK_PESSIMISM ?= 5

.PHONY: liberty-check liberty-check-fault

# view of a corner, figures file
libcheck_view = LIBCHECK_STEP=view LIBCHECK_VIEW=$(1) LIBCHECK_FIGURES=$(2) \
  sta -no_splash -exit scripts/liberty_check.tcl > $(basename $(2)).log 2>&1 || tail -5 $(basename $(2)).log

# corner, figures file
libcheck_flat = LIBCHECK_STEP=flat LIBCHECK_CORNER=$(1) LIBCHECK_FIGURES=$(2) LIBCHECK_DEF=$(LIBCHECK_DEF) \
  LIBCHECK_SPEF=$(LIBCHECK_SPEF) openroad -threads $(LIBCHECK_THREADS) -no_splash -exit scripts/liberty_check.tcl \
  > $(basename $(2)).log 2>&1 || tail -5 $(basename $(2)).log

# folder, corners
libcheck_compare = LIBCHECK_STEP=compare LIBCHECK_DIR=$(1) LIBCHECK_CORNERS="$(2)" \
  LIBCHECK_OPTIMISM=$(LIBCHECK_OPTIMISM) LIBCHECK_PESSIMISM=$(LIBCHECK_PESSIMISM) \
  LIBCHECK_REPORT=$(1)/liberty_check.rpt tclsh scripts/liberty_check.tcl

# the views and the database are read as they are, never rebuilt here, so 'make views' comes first
# a step that fails leaves no figures file, which the comparison reports
liberty-check:
	@mkdir -p $(LIBCHECK_DIR)
	@rm -f $(LIBCHECK_DIR)/view_*.txt $(LIBCHECK_DIR)/flat_*.txt $(LIBCHECK_DIR)/liberty_check.rpt
	@for corner in $(LIBCHECK_CORNERS); do \
	  $(call libcheck_view,$(VIEW_DIR)/rubicon_rot_$$corner.lib,$(LIBCHECK_DIR)/view_$$corner.txt); \
	  $(call libcheck_flat,$$corner,$(LIBCHECK_DIR)/flat_$$corner.txt); \
	done
	@$(call libcheck_compare,$(LIBCHECK_DIR),$(LIBCHECK_CORNERS))

# the check once more on two bad inputs, where it must fail for the reason planted:
# the FF view against SS flat timing, and a copy of the SS view whose s_axis_tvalid setup arc (rise) is 30 ps smaller
LIBCHECK_FAULT_DIR := $(LIBCHECK_DIR)/fault

liberty-check-fault:
	@mkdir -p $(LIBCHECK_FAULT_DIR)/corner $(LIBCHECK_FAULT_DIR)/arc
	@rm -f $(LIBCHECK_FAULT_DIR)/*/*.txt $(LIBCHECK_FAULT_DIR)/*/*.rpt
	@$(call libcheck_flat,SS,$(LIBCHECK_FAULT_DIR)/corner/flat_SS.txt)
	@cp $(LIBCHECK_FAULT_DIR)/corner/flat_SS.txt $(LIBCHECK_FAULT_DIR)/arc/flat_SS.txt
	@$(call libcheck_view,$(VIEW_DIR)/rubicon_rot_FF.lib,$(LIBCHECK_FAULT_DIR)/corner/view_SS.txt)
	@! $(call libcheck_compare,$(LIBCHECK_FAULT_DIR)/corner,SS) > $(LIBCHECK_FAULT_DIR)/corner/compare.log
	@grep -m 1 -E '^FAIL SS \S+ (setup|hold|out_max|out_min)_(rise|fall) \(\S+\): view -?[0-9.]+ ps, flat -?[0-9.]+ ps, difference [-+][0-9.]+ ps, optimistic' \
	  $(LIBCHECK_FAULT_DIR)/corner/liberty_check.rpt
	@perl -p -e '$$pin = 1 if /pin\("s_axis_tvalid"\)/; $$arc = $$pin if /timing_type : setup_rising/;' \
	  -e '$$table = $$arc if /rise_constraint/;' \
	  -e 's/(-?[0-9.]+)/sprintf("%.2f", $$1 - 30)/ge if $$table && /"/;' \
	  -e '$$pin = $$arc = $$table = 0 if $$table && /\);/;' \
	  $(VIEW_DIR)/rubicon_rot_SS.lib > $(LIBCHECK_FAULT_DIR)/arc/rubicon_rot_SS.lib
	@$(call libcheck_view,$(LIBCHECK_FAULT_DIR)/arc/rubicon_rot_SS.lib,$(LIBCHECK_FAULT_DIR)/arc/view_SS.txt)
	@! $(call libcheck_compare,$(LIBCHECK_FAULT_DIR)/arc,SS) > $(LIBCHECK_FAULT_DIR)/arc/compare.log
	@grep -m 1 -E '^FAIL SS s_axis_tvalid setup_rise \(clk\): view -?[0-9.]+ ps, flat -?[0-9.]+ ps, difference -[0-9.]+ ps, optimistic' \
	  $(LIBCHECK_FAULT_DIR)/arc/liberty_check.rpt
	@$(call libcheck_view,$(VIEW_DIR)/rubicon_rot_SS.lib,$(LIBCHECK_FAULT_DIR)/arc/view_unedited.txt)
	@awk '$$1 == "figure" && $$2 == "s_axis_tvalid" && $$3 == "setup_rise" { value[FILENAME] = $$5 } \
	  END { lowered = value[ARGV[1]] - value[ARGV[2]]; printf "s_axis_tvalid setup_rise lowered by %.2f ps in the copy\n", lowered; \
	  exit !(lowered > 29.5 && lowered < 30.5) }' $(LIBCHECK_FAULT_DIR)/arc/view_unedited.txt $(LIBCHECK_FAULT_DIR)/arc/view_SS.txt
	@test $$(grep -c '^FAIL SS ' $(LIBCHECK_FAULT_DIR)/arc/liberty_check.rpt) -eq 1
	@echo "PASS liberty-check-fault: fails on the FF view against SS flat timing, and on an s_axis_tvalid setup arc made 30 ps smaller"
