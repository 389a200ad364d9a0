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
