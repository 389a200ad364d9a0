RING_BUILD ?= build/ring
RING_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RING_THREADS ?= 4

RING_RTL = rtl/rot_sync.sv rtl/rot_clock_gate.sv rtl/rot_ring.sv
RING_TB = tests/unit/ring_tb.sv
RING_VERILATOR = verilator --timescale 1ns/1ps -j $(RING_THREADS)
RING_WAIVERS = $(RING_BUILD)/waivers.vlt
RING_P32_PKG = $(RING_BUILD)/p32/rot_pkg.sv

.PHONY: ring-all ring-lint ring-sim ring-sim-p32 ring-sim-verilator ring-sim-verilator-p32 ring-clean

ring-all: ring-lint ring-sim ring-sim-p32

# package parameters serve other modules, and the kit's cell models are not ours to lint
$(RING_WAIVERS): tests/unit/ring.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*/rot_pkg.sv"' \
	  'lint_off -rule SPECIFYIGN -file "*/$(notdir $(RING_KIT_CELLS))"' \
	  'lint_off -file "*/$(notdir $(RING_KIT_CELLS))"' > $@

# the package at 32 points
$(RING_P32_PKG): rtl/rot_pkg.sv
	mkdir -p $(@D)
	sed 's/parameter int POINTS = 64;/parameter int POINTS = 32;/' $< > $@
	grep -q 'POINTS = 32;' $@

ring-lint: $(RING_WAIVERS) $(RING_P32_PKG)
	$(RING_VERILATOR) --lint-only -Wall $(RING_WAIVERS) rtl/rot_pkg.sv $(RING_RTL) -v $(RING_KIT_CELLS) --top-module rot_ring
	$(RING_VERILATOR) --lint-only -Wall $(RING_WAIVERS) $(RING_P32_PKG) $(RING_RTL) -v $(RING_KIT_CELLS) --top-module rot_ring
	$(RING_VERILATOR) --lint-only -Wall $(RING_WAIVERS) rtl/rot_sram.sv tb/models/fakeram_256x128.sv --top-module rot_sram
	$(RING_VERILATOR) --lint-only -Wall $(RING_WAIVERS) rtl/rot_reset_sync.sv --top-module rot_reset_sync
	$(RING_VERILATOR) --lint-only -Wall $(RING_WAIVERS) rtl/rot_sync.sv --top-module rot_sync
	$(RING_VERILATOR) --lint-only -Wall $(RING_WAIVERS) rtl/rot_clock_gate.sv -v $(RING_KIT_CELLS) --top-module rot_clock_gate

$(RING_BUILD)/p64/ring_tb: $(RING_WAIVERS) rtl/rot_pkg.sv $(RING_RTL) $(RING_TB)
	mkdir -p $(@D)/obj
	$(RING_VERILATOR) --binary --timing -Mdir $(@D)/obj -o ../ring_tb --top-module ring_tb \
	  $(RING_WAIVERS) rtl/rot_pkg.sv $(RING_RTL) $(RING_TB) -v $(RING_KIT_CELLS)

$(RING_BUILD)/p32/ring_tb: $(RING_WAIVERS) $(RING_P32_PKG) $(RING_RTL) $(RING_TB)
	mkdir -p $(@D)/obj
	$(RING_VERILATOR) --binary --timing -Mdir $(@D)/obj -o ../ring_tb --top-module ring_tb \
	  $(RING_WAIVERS) $(RING_P32_PKG) $(RING_RTL) $(RING_TB) -v $(RING_KIT_CELLS)

# a run passes on exit 0 with its PASS line: $(call ring_run,command,log)
define ring_run
$(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0
grep -q '^ring_tb PASS' $(2)
endef

# in the simulator, from unknown register values
ring-sim: rtl/rot_pkg.sv $(RING_RTL) $(RING_TB)
	$(call ring_run,$(call simulate,ring_tb,$(RING_BUILD)/sim/p64,1,x) $^ -v $(RING_KIT_CELLS),$(RING_BUILD)/sim/p64/ring_tb.log)

ring-sim-p32: $(RING_P32_PKG) $(RING_RTL) $(RING_TB)
	$(call ring_run,$(call simulate,ring_tb,$(RING_BUILD)/sim/p32,1,x) $^ -v $(RING_KIT_CELLS),$(RING_BUILD)/sim/p32/ring_tb.log)

ring-sim-verilator: $(RING_BUILD)/p64/ring_tb
	$(call ring_run,$< +verilator+seed+1,$(<D)/ring_tb.log)

ring-sim-verilator-p32: $(RING_BUILD)/p32/ring_tb
	$(call ring_run,$< +verilator+seed+1,$(<D)/ring_tb.log)

ring-clean:
	rm -rf $(RING_BUILD)/p64 $(RING_BUILD)/p32 $(RING_BUILD)/sim $(RING_WAIVERS)
