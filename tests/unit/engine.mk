ENGINE_BUILD ?= build/engine
ENGINE_POINTS ?= 64
ENGINE_THREADS ?= 4
ENGINE_SEEDS ?= 1 2 3

ENGINE_RTL_DIR := rtl
ENGINE_CASES := tests/cases/p$(ENGINE_POINTS)
ENGINE_OUT := $(ENGINE_BUILD)/p$(ENGINE_POINTS)

# the clock gate is a kit cell, simulated from the kit's model, whose timescale and
# specify blocks cause the warnings that are turned off below
FLOW_HOME ?= /opt/orfs/flow
ENGINE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ROTATE_RTL := rot_sine_rom.sv rot_cmul.sv rot_phase_gen.sv rot_rotator.sv
ENGINE_RTL := $(ROTATE_RTL) rot_clock_gate.sv rot_fft_delay.sv rot_fft_butterfly.sv \
              rot_fft_twiddle.sv rot_fft_stage.sv rot_fft_fwd.sv rot_fft_inv.sv rot_engine.sv
ENGINE_LINT := rot_phase_gen rot_rotator rot_engine

VERILATOR ?= verilator
VERILATOR_BUILD := --binary --timing --assert -j $(ENGINE_THREADS) --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: engine-unit engine-lint engine-rotate engine-line engine-rotate-verilator engine-line-verilator

engine-unit: engine-lint engine-rotate engine-line

# the package is copied so that POINTS can be set for the 32-point build
$(ENGINE_OUT)/rot_pkg.sv: $(ENGINE_RTL_DIR)/rot_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int POINTS =) [0-9]+;/\1 $(ENGINE_POINTS);/' $< > $@
	grep -q 'POINTS = $(ENGINE_POINTS);' $@

# warnings are waived only outside the engine: the package's constants serve other units,
# the transforms' latency constants are documentation, and the cell models belong to the kit
$(ENGINE_BUILD)/lint.vlt: tests/unit/engine.mk
	mkdir -p $(@D)
	printf '`verilator_config\n' > $@
	printf 'lint_off -rule UNUSEDPARAM -file "*/rot_pkg.sv"\n' >> $@
	printf 'lint_off -rule UNUSEDPARAM -file "*/rot_fft_*.sv"\n' >> $@
	printf 'lint_off -file "*/asap7sc7p5t_*"\n' >> $@

engine-lint: $(ENGINE_OUT)/rot_pkg.sv $(ENGINE_BUILD)/lint.vlt
	for top in $(ENGINE_LINT); do \
	  $(VERILATOR) --lint-only -Wall -I$(ENGINE_RTL_DIR) --top-module $$top $(ENGINE_BUILD)/lint.vlt \
	    $(ENGINE_OUT)/rot_pkg.sv $(addprefix $(ENGINE_RTL_DIR)/,$(ENGINE_RTL)) -v $(ENGINE_CELLS) \
	    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD || exit 1; \
	done

$(ENGINE_OUT)/rotate/Vengine_rotate_tb: $(ENGINE_OUT)/rot_pkg.sv tests/unit/engine_rotate_tb.sv \
                                        $(addprefix $(ENGINE_RTL_DIR)/,$(ROTATE_RTL))
	$(VERILATOR) $(VERILATOR_BUILD) --Mdir $(@D) --top-module engine_rotate_tb \
	  -I$(ENGINE_RTL_DIR) -I$(ENGINE_CASES) $(filter %.sv,$^) > $(@D).build.log

$(ENGINE_OUT)/line/Vengine_line_tb: $(ENGINE_OUT)/rot_pkg.sv tests/unit/engine_line_tb.sv \
                                    $(addprefix $(ENGINE_RTL_DIR)/,$(ENGINE_RTL))
	$(VERILATOR) $(VERILATOR_BUILD) --Mdir $(@D) --top-module engine_line_tb \
	  -I$(ENGINE_RTL_DIR) -I$(ENGINE_CASES) $(filter %.sv,$^) -v $(ENGINE_CELLS) > $(@D).build.log

# a run passes on BENCH PASS with no error printed: $(call engine_run,command,log)
define engine_run
	@$(1) > $(2) 2>&1 || { tail -n 25 $(2); exit 1; }
	@grep -qx 'BENCH PASS' $(2) && ! grep -q -e 'BENCH FAIL' -e '%Error' $(2) || { tail -n 25 $(2); exit 1; }
	@echo "$(2): $$(grep -B 1 -x 'BENCH PASS' $(2) | head -n 1)"

endef

# in the simulator, the rotation from unknown register values and the engine from random ones:
# $(call engine_rotate,seed) and $(call engine_line,seed)
engine_rotate = $(call simulate,engine_rotate_tb,$(ENGINE_OUT)/sim/rotate,$(1),x) \
  -I$(ENGINE_RTL_DIR) -I$(ENGINE_CASES) $(ENGINE_OUT)/rot_pkg.sv tests/unit/engine_rotate_tb.sv \
  $(addprefix $(ENGINE_RTL_DIR)/,$(ROTATE_RTL))
engine_line = $(call simulate,engine_line_tb,$(ENGINE_OUT)/sim/line,$(1),random:rot_engine) \
  -I$(ENGINE_RTL_DIR) -I$(ENGINE_CASES) $(ENGINE_OUT)/rot_pkg.sv tests/unit/engine_line_tb.sv \
  $(addprefix $(ENGINE_RTL_DIR)/,$(ENGINE_RTL)) -v $(ENGINE_CELLS)

engine-rotate: $(ENGINE_OUT)/rot_pkg.sv tests/unit/engine_rotate_tb.sv $(addprefix $(ENGINE_RTL_DIR)/,$(ROTATE_RTL))
	$(call engine_run,$(call engine_rotate,1) +gaps=0,$(ENGINE_OUT)/sim/rotate/gaps0.log)
	$(foreach seed,$(ENGINE_SEEDS),$(call engine_run,$(call engine_rotate,$(seed)) +gaps=1 +seed=$(seed),$(ENGINE_OUT)/sim/rotate/seed$(seed).log))

engine-line: $(ENGINE_OUT)/rot_pkg.sv tests/unit/engine_line_tb.sv $(addprefix $(ENGINE_RTL_DIR)/,$(ENGINE_RTL))
	$(call engine_run,$(call engine_line,7) +gaps=0,$(ENGINE_OUT)/sim/line/gaps0.log)
	$(call engine_run,$(call engine_line,7) +reset=1,$(ENGINE_OUT)/sim/line/reset.log)
	$(foreach seed,$(ENGINE_SEEDS),$(call engine_run,$(call engine_line,7) +gaps=1 +seed=$(seed),$(ENGINE_OUT)/sim/line/seed$(seed).log))
	$(call engine_run,$(call engine_line,7) +reset=1 +gaps=1 +seed=9,$(ENGINE_OUT)/sim/line/reset_seed9.log)

# the same runs in Verilator
engine-rotate-verilator: $(ENGINE_OUT)/rotate/Vengine_rotate_tb
	$(call engine_run,$< +gaps=0,$(ENGINE_OUT)/rotate/gaps0.log)
	$(foreach seed,$(ENGINE_SEEDS),$(call engine_run,$< +gaps=1 +seed=$(seed),$(ENGINE_OUT)/rotate/seed$(seed).log))

engine-line-verilator: $(ENGINE_OUT)/line/Vengine_line_tb
	$(call engine_run,$< +gaps=0 $(RANDOM_START),$(ENGINE_OUT)/line/gaps0.log)
	$(call engine_run,$< +reset=1 $(RANDOM_START),$(ENGINE_OUT)/line/reset.log)
	$(foreach seed,$(ENGINE_SEEDS),$(call engine_run,$< +gaps=1 +seed=$(seed) $(RANDOM_START),$(ENGINE_OUT)/line/seed$(seed).log))
	$(call engine_run,$< +reset=1 +gaps=1 +seed=9 $(RANDOM_START),$(ENGINE_OUT)/line/reset_seed9.log)
