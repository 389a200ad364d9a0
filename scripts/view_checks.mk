# checks of the hand-off views of the delivered database

.PHONY: view-checks lef-check lef-compare lef-faults lef-check-fault lef-compare-fault

VIEW_CHECK_DIR ?= $(FLOW_DIR)/view_checks
RELEASE_1_0_LEF ?= views/release_1_0/$(TOP).lef

view-checks: lef-check liberty-check

# the abstract against the DEF that it was written from
lef-check: $(VIEW_DIR)/$(TOP).lef $(VIEW_SOURCE).def
	$(PYTHON) scripts/lef_check.py def $(VIEW_DIR)/$(TOP).lef $(VIEW_SOURCE).def

# a grade's abstract against release 1.0's, which must be equal in outline and in every pin
lef-compare: $(VIEW_DIR)/$(TOP).lef $(RELEASE_1_0_LEF)
	$(PYTHON) scripts/lef_check.py lef $(VIEW_DIR)/$(TOP).lef $(RELEASE_1_0_LEF)

# each once more with the clk pin moved by 0.96 um in a copy of the abstract
lef-faults: lef-check-fault lef-compare-fault

$(VIEW_CHECK_DIR)/moved_pin.lef: $(VIEW_DIR)/$(TOP).lef
	@mkdir -p $(@D)
	@perl -pe 'if (/^\s*PIN clk$$/ .. /^\s*END clk$$/) { s/(RECT\s+)(\S+)(\s+\S+\s+)(\S+)/$$1 . ($$2 + 0.96) . $$3 . ($$4 + 0.96)/e }' $< > $@
	@! cmp -s $< $@ || { echo "lef-faults: the clk pin was not moved"; exit 1; }

lef-check-fault: $(VIEW_CHECK_DIR)/moved_pin.lef $(VIEW_SOURCE).def
	@! $(PYTHON) scripts/lef_check.py def $< $(VIEW_SOURCE).def > $(VIEW_CHECK_DIR)/lef_check_fault.log
	@grep -m 1 '^FAIL: pin clk: LEF shapes' $(VIEW_CHECK_DIR)/lef_check_fault.log
	@echo "PASS lef-check-fault: fails with the clk pin moved"

lef-compare-fault: $(VIEW_CHECK_DIR)/moved_pin.lef $(RELEASE_1_0_LEF)
	@! $(PYTHON) scripts/lef_check.py lef $< $(RELEASE_1_0_LEF) > $(VIEW_CHECK_DIR)/lef_compare_fault.log
	@grep -m 1 '^FAIL: pin clk: 2 shapes differ' $(VIEW_CHECK_DIR)/lef_compare_fault.log
	@echo "PASS lef-compare-fault: fails with the clk pin moved"

# the base's SDC views read back in OpenSTA started clean, with the delivered netlist and the kit's SS Liberty and
# nothing of the flow's settings; the files each view was written from against the mode's list
.PHONY: sdc-readback sdc-readback-fault

READBACK_LIBS = $(shell echo 'source flow/settings.tcl; source flow/corners.tcl; puts [concat [corner_libs SS] $$macro_lib]' | GRADE=$(GRADE) tclsh)
READBACK_PERIOD = $(shell echo 'source flow/settings.tcl; puts $$clk_period' | GRADE=$(GRADE) tclsh)
SDC_READBACK = $(PYTHON) scripts/sdc_readback.py --netlist $(VIEW_DIR)/$(TOP).v --top $(TOP) $(addprefix --lib ,$(READBACK_LIBS))
READBACK_DIR = $(VIEW_CHECK_DIR)/sdc_readback

sdc-readback: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc $(VIEW_DIR)/$(TOP).v
	@mkdir -p $(READBACK_DIR)
	$(PYTHON) scripts/sdc_check.py --mode "$(MODE_FUNC_SDC)" --stamped "$(FUNC_SDC)" --read $(VIEW_DIR)/raw/$(TOP)_func.files
	$(PYTHON) scripts/sdc_check.py --mode "$(MODE_SHIFT_SDC)" --stamped "$(SHIFT_SDC)" --read $(VIEW_DIR)/raw/$(TOP)_shift.files
	$(SDC_READBACK) --view $(VIEW_DIR)/$(TOP)_func.sdc --period $(READBACK_PERIOD) --log $(READBACK_DIR)/func.log
	$(SDC_READBACK) --view $(VIEW_DIR)/$(TOP)_shift.sdc --log $(READBACK_DIR)/shift.log

# the read-back once more on bad copies of the views, each of which must fail for the reason planted: in the
# functional view a pin that the netlist lacks, an output without its delays, the period as the flow's variable,
# ring_clk left out (its registers unclocked), and the mode's files joined as they are, which need the flow's
# settings and the sign-off helper; in the shift view an output without its delays, which stays unconstrained
# when the clock gates' test enables are released
SDC_FAULT = $(READBACK_DIR)/fault

sdc-readback-fault: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc $(VIEW_DIR)/$(TOP).v
	@mkdir -p $(SDC_FAULT)
	@sed 's|u_ring[.]u_cut_sync[.]meta[^/]*/D|u_ring.u_cut_sync.gone/D|' $< > $(SDC_FAULT)/unmatched.sdc
	@grep -v 'set_output_delay.*get_ports {m_axis_tvalid}' $< > $(SDC_FAULT)/no_delay.sdc
	@sed -E 's|^(create_clock -name clk -period )[0-9.]+|\1$$clk_period|' $< > $(SDC_FAULT)/variable.sdc
	@grep -v '^create_clock -name ring_clk ' $< > $(SDC_FAULT)/no_ring_clk.sdc
	@cat $(FUNC_SDC) > $(SDC_FAULT)/joined.sdc
	@grep -v 'set_output_delay.*get_ports {m_axis_tvalid}' $(VIEW_DIR)/$(TOP)_shift.sdc > $(SDC_FAULT)/shift_no_delay.sdc
	@for fault in unmatched no_delay variable no_ring_clk joined; do \
	  ! $(SDC_READBACK) --view $(SDC_FAULT)/$$fault.sdc --period $(READBACK_PERIOD) \
	    --log $(SDC_FAULT)/$$fault.log > $(SDC_FAULT)/$$fault.out || { echo "sdc-readback-fault: $$fault passed"; exit 1; }; done
	@! $(SDC_READBACK) --view $(SDC_FAULT)/shift_no_delay.sdc --log $(SDC_FAULT)/shift_no_delay.log > $(SDC_FAULT)/shift_no_delay.out
	@grep -m 1 "^FAIL: while reading the view: Warning .*pin 'u_ring.u_cut_sync.gone/D' not found" $(SDC_FAULT)/unmatched.out
	@grep -m 1 "^FAIL: check of the constraints: Warning: There is 1 output port missing set_output_delay" $(SDC_FAULT)/no_delay.out
	@grep -m 1 "^FAIL: while reading the view: Error: .*can't read \"clk_period\"" $(SDC_FAULT)/variable.out
	@grep -m 1 "^FAIL: check of the constraints: [0-9]* unclocked register pins not on a tie cell's net: u_" $(SDC_FAULT)/no_ring_clk.out
	@grep -m 1 "^FAIL: .* names a file or a variable of the flow: source /opt/signoff/sdc.tcl" $(SDC_FAULT)/joined.out
	@grep -m 1 "^FAIL: 1 unconstrained endpoints with the clock gates' test enables at 0" $(SDC_FAULT)/shift_no_delay.out
	@echo "PASS sdc-readback-fault: fails on a pin the netlist lacks, an output without delays (both modes), the period as a variable, ring_clk left out and the joined source files"
