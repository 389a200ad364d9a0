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

# the base's SDC views read back in OpenSTA started clean, with the delivered netlist and the kit's Liberty of one
# corner, SS, TT and FF in turn, and nothing of the flow's settings; the files each view was written from against
# the mode's list
.PHONY: sdc-readback sdc-readback-fault

READBACK_CORNERS = SS TT FF
readback_libs = $(shell echo 'source flow/settings.tcl; source flow/corners.tcl; puts [concat [corner_libs $(1)] $$macro_lib]' | GRADE=$(GRADE) tclsh)
READBACK_PERIOD = $(shell echo 'source flow/settings.tcl; puts $$clk_period' | GRADE=$(GRADE) tclsh)
sdc_readback = $(PYTHON) scripts/sdc_readback.py --netlist $(VIEW_DIR)/$(TOP).v --top $(TOP) --corner $(1) \
  $(addprefix --lib ,$(call readback_libs,$(1)))
SDC_READBACK = $(call sdc_readback,SS)
READBACK_DIR = $(VIEW_CHECK_DIR)/sdc_readback

sdc-readback: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc $(VIEW_DIR)/$(TOP).v
	@mkdir -p $(READBACK_DIR)
	$(PYTHON) scripts/sdc_check.py --mode "$(MODE_FUNC_SDC)" --stamped "$(FUNC_SDC)" --read $(VIEW_DIR)/raw/$(TOP)_func.files
	$(PYTHON) scripts/sdc_check.py --mode "$(MODE_SHIFT_SDC)" --stamped "$(SHIFT_SDC)" --read $(VIEW_DIR)/raw/$(TOP)_shift.files
	@$(foreach corner,$(READBACK_CORNERS),$(call sdc_readback,$(corner)) --view $(VIEW_DIR)/$(TOP)_func.sdc \
	  --period $(READBACK_PERIOD) --log $(READBACK_DIR)/func_$(corner).log &&) true
	@$(foreach corner,$(READBACK_CORNERS),$(call sdc_readback,$(corner)) --view $(VIEW_DIR)/$(TOP)_shift.sdc \
	  --log $(READBACK_DIR)/shift_$(corner).log &&) true

# the read-back once more on bad copies of the views, each of which must fail for the reason planted: in the
# functional view a pin that the netlist lacks, an output without its delays, the period as the flow's variable,
# ring_clk left out (its registers unclocked), and the mode's files joined as they are, which need the flow's
# settings and the sign-off helper, each read at SS, and the driving cells bound to the SS library as the timer
# wrote them, read at FF; in the shift view an output without its delays, which stays unconstrained when the clock
# gates' test enables are released
SDC_FAULT = $(READBACK_DIR)/fault

sdc-readback-fault: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc $(VIEW_DIR)/$(TOP).v
	@mkdir -p $(SDC_FAULT)
	@sed 's|u_ring[.]u_cut_sync[.]meta[^/]*/D|u_ring.u_cut_sync.gone/D|' $< > $(SDC_FAULT)/unmatched.sdc
	@grep -v 'set_output_delay.*get_ports {m_axis_tvalid}' $< > $(SDC_FAULT)/no_delay.sdc
	@sed -E 's|^(create_clock -name clk -period )[0-9.]+|\1$$clk_period|' $< > $(SDC_FAULT)/variable.sdc
	@grep -v '^create_clock -name ring_clk ' $< > $(SDC_FAULT)/no_ring_clk.sdc
	@cat $(FUNC_SDC) > $(SDC_FAULT)/joined.sdc
	@grep -v 'set_output_delay.*get_ports {m_axis_tvalid}' $(VIEW_DIR)/$(TOP)_shift.sdc > $(SDC_FAULT)/shift_no_delay.sdc
	@sed 's|^set_driving_cell -lib_cell |set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell |' $< > $(SDC_FAULT)/ss_library.sdc
	@! cmp -s $< $(SDC_FAULT)/ss_library.sdc || { echo "sdc-readback-fault: no driving cell was bound to a library"; exit 1; }
	@for fault in unmatched no_delay variable no_ring_clk joined; do \
	  ! $(SDC_READBACK) --view $(SDC_FAULT)/$$fault.sdc --period $(READBACK_PERIOD) \
	    --log $(SDC_FAULT)/$$fault.log > $(SDC_FAULT)/$$fault.out || { echo "sdc-readback-fault: $$fault passed"; exit 1; }; done
	@! $(SDC_READBACK) --view $(SDC_FAULT)/shift_no_delay.sdc --log $(SDC_FAULT)/shift_no_delay.log > $(SDC_FAULT)/shift_no_delay.out
	@! $(call sdc_readback,FF) --view $(SDC_FAULT)/ss_library.sdc --period $(READBACK_PERIOD) --log $(SDC_FAULT)/ss_library.log \
	  > $(SDC_FAULT)/ss_library.out
	@grep -m 1 "^FAIL: while reading the view: Warning .*pin 'u_ring.u_cut_sync.gone/D' not found" $(SDC_FAULT)/unmatched.out
	@grep -m 1 "^FAIL: check of the constraints: Warning: There is 1 output port missing set_output_delay" $(SDC_FAULT)/no_delay.out
	@grep -m 1 "^FAIL: while reading the view: Error: .*can't read \"clk_period\"" $(SDC_FAULT)/variable.out
	@grep -m 1 "^FAIL: check of the constraints: [0-9]* unclocked register pins not on a tie cell's net: u_" $(SDC_FAULT)/no_ring_clk.out
	@grep -m 1 "^FAIL: .* names a file or a variable of the flow: source /opt/signoff/sdc.tcl" $(SDC_FAULT)/joined.out
	@grep -m 1 "^FAIL: 1 unconstrained endpoints with the clock gates' test enables at 0" $(SDC_FAULT)/shift_no_delay.out
	@grep -m 1 "^FAIL: while reading the view: Error 115: .*library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found" $(SDC_FAULT)/ss_library.out
	@echo "PASS sdc-readback-fault: fails on a pin the netlist lacks, an output without delays (both modes), the period as a variable, ring_clk left out, the joined source files and driving cells bound to the SS library read at FF"

# when the commit request reaches the clk domain in the delivered layout, at SS, TT and FF: the figures from which
# the interface's count of clk edges after the ring_clk edge that raises the request follows (section Commit
# handshake); a report, read in OpenSTA started clean with the functional view, the netlist and its parasitics
.PHONY: commit-window
WINDOW_DIR = $(VIEW_CHECK_DIR)/commit_window

commit-window: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_rcmax.spef scripts/commit_window.tcl
	@mkdir -p $(WINDOW_DIR)
	@rm -f $(WINDOW_DIR)/commit_window.rpt
	@$(foreach corner,$(READBACK_CORNERS),WINDOW_LIBS="$(call readback_libs,$(corner))" WINDOW_NETLIST=$(VIEW_DIR)/$(TOP).v \
	  WINDOW_TOP=$(TOP) WINDOW_SPEF=$(VIEW_DIR)/$(TOP)_rcmax.spef WINDOW_SDC=$(VIEW_DIR)/$(TOP)_func.sdc \
	  WINDOW_COPY=$(WINDOW_DIR)/func_$(corner).sdc WINDOW_CORNER=$(corner) \
	  sta -no_splash -exit scripts/commit_window.tcl > $(WINDOW_DIR)/$(corner).log 2>&1 && \
	  { grep -q '^commit-window: done$$' $(WINDOW_DIR)/$(corner).log || \
	    { grep -m 3 'FAIL\|^Error' $(WINDOW_DIR)/$(corner).log; echo "commit-window: $(corner) did not run to its end"; false; }; } && \
	  grep '^commit-window: ' $(WINDOW_DIR)/$(corner).log | grep -v ': done$$' >> $(WINDOW_DIR)/commit_window.rpt &&) true
	@cat $(WINDOW_DIR)/commit_window.rpt
