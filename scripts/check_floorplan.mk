PYTHON ?= python3
FLOORPLAN_BAD := tests/cases/floorplan_bad

.PHONY: check_floorplan check_floorplan_test

check_floorplan: $(FLOW_DIR)/place_detail.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place_detail.def

# the bad layout must fail, with every problem that its expected list names
check_floorplan_test:
	@mkdir -p $(FLOW_DIR)/logs
	@$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_BAD)/placed.def > $(FLOW_DIR)/logs/floorplan_bad.log; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan: bad layout gave exit $$status, not 1"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF -- "$$line" $(FLOW_DIR)/logs/floorplan_bad.log || { echo "check_floorplan: not reported: $$line"; exit 1; }; \
	  done < $(FLOORPLAN_BAD)/expected.txt
	@echo "check_floorplan_test: bad layout failed with all $$(grep -c . $(FLOORPLAN_BAD)/expected.txt) expected lines"
