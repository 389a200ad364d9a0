# unit bench of the low-power base's SRAM wrapper in reset, access and shift, and three planted faults that it must fail
SRAM_GATE_BUILD ?= build/sram_gate
SRAM_GATE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_GATE_RTL = rtl_lp/rot_sram.sv rtl/rot_clock_gate.sv
SRAM_GATE_FILES = tb/models/fakeram_256x128.sv tests/unit/sram_gate_tb.sv -v $(SRAM_GATE_KIT_CELLS)

.PHONY: sram-gate sram-gate-sim sram-gate-fault

sram-gate: sram-gate-sim sram-gate-fault

# a run passes on exit 0 with its PASS line and no assertion message: $(call sram_gate_run,work folder,wrapper source)
define sram_gate_run
$(call simulate,sram_gate_tb,$(1),1,x) $(2) rtl/rot_clock_gate.sv $(SRAM_GATE_FILES) > $(1)/sram_gate_tb.log 2>&1; \
  status=$$?; tail -3 $(1)/sram_gate_tb.log; test $$status -eq 0 && grep -q '^sram_gate_tb PASS' $(1)/sram_gate_tb.log \
  && ! grep -qi 'assertion' $(1)/sram_gate_tb.log
endef

sram-gate-sim: $(SRAM_GATE_RTL) tests/unit/sram_gate_tb.sv
	@mkdir -p $(SRAM_GATE_BUILD)/sim
	$(call sram_gate_run,$(SRAM_GATE_BUILD)/sim,rtl_lp/rot_sram.sv)

# $(1) fault name, $(2) perl edit of the wrapper, $(3) line that the failing run must show
define sram_gate_fault
	@rm -rf $(SRAM_GATE_BUILD)/$(1) && mkdir -p $(SRAM_GATE_BUILD)/$(1)
	@perl -0pe '$(2) or die "fault $(1): no match\n"' rtl_lp/rot_sram.sv > $(SRAM_GATE_BUILD)/$(1)/rot_sram.sv
	@if { $(call sram_gate_run,$(SRAM_GATE_BUILD)/$(1),$(SRAM_GATE_BUILD)/$(1)/rot_sram.sv); } > /dev/null; then \
	  echo "FAIL sram-gate-fault: the bench passes with fault $(1)"; exit 1; fi
	@grep -m 1 -E '$(3)' $(SRAM_GATE_BUILD)/$(1)/sram_gate_tb.log \
	  || { echo "FAIL sram-gate-fault: fault $(1) failed otherwise"; tail -5 $(SRAM_GATE_BUILD)/$(1)/sram_gate_tb.log; exit 1; }
	@echo "PASS sram-gate-fault: $(1) fails the bench"
endef

# the gate not held open in shift; the macro enabled in shift; the gate not held open in reset
sram-gate-fault: $(SRAM_GATE_RTL) tests/unit/sram_gate_tb.sv
	$(call sram_gate_fault,shift_closed,s/\.test_enable(\s+)\(scan_en\)/.test_enable$$1(1\x27b0)/,rot_sram.sv:[0-9]+: .*concurrent assertion failed)
	$(call sram_gate_fault,shift_access,s/\.ce_in(\s+)\(enable\)/.ce_in$$1(ce)/,ERROR read data)
	$(call sram_gate_fault,reset_closed,s/\.enable(\s+)\(enable \| rst\)/.enable$$1(enable)/,ERROR 0 macro clock edges .*rst 1)
