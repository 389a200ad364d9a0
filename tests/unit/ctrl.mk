CTRL_BUILD ?= build/ctrl
CTRL_THREADS ?= 4
CTRL_SEEDS ?= 1 2
CTRL_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

CTRL_RTL = $(filter-out rtl/rot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CTRL_TB = tests/unit/ctrl_top_tb.sv
CTRL_MODEL = tests/unit/ctrl_engine_model.sv
CTRL_LINT = rot_ctrl rot_in_pack rot_tile_buf rot_out_trim rot_pipe rubicon_rot
CTRL_TESTS = workload stalls hold framing reset

# engine test model latencies: the largest that keeps the line latency at 176, and a short one
CTRL_MODEL_LATENCIES = 162 70

CTRL_VERILATOR = verilator --timescale 1ns/1ps -j $(CTRL_THREADS)
CTRL_BUILD_OPTIONS = --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style

.PHONY: ctrl-unit ctrl-lint ctrl-p64 ctrl-p32 ctrl-model ctrl-verilator-p64 ctrl-verilator-p32 ctrl-model-verilator ctrl-clean
.SECONDARY: $(CTRL_BUILD)/p64/rot_pkg.sv $(CTRL_BUILD)/p32/rot_pkg.sv

ctrl-unit: ctrl-lint ctrl-p64 ctrl-p32 ctrl-model

# package parameters serve other units and the kit's cell models are not linted here
$(CTRL_BUILD)/waivers.vlt: tests/unit/ctrl.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*/rot_pkg.sv"' \
	  'lint_off -rule SPECIFYIGN -file "*/$(notdir $(CTRL_KIT_CELLS))"' \
	  'lint_off -file "*/$(notdir $(CTRL_KIT_CELLS))"' > $@

ctrl-lint: $(CTRL_BUILD)/waivers.vlt
	for top in $(CTRL_LINT); do \
	  $(CTRL_VERILATOR) --lint-only -Wall -Irtl $< rtl/rot_pkg.sv $(CTRL_RTL) tb/models/fakeram_256x128.sv \
	    -v $(CTRL_KIT_CELLS) --top-module $$top || exit 1; \
	done
	$(CTRL_VERILATOR) --lint-only -Wall -Irtl -GIO_PORTS=1 $< rtl/rot_pkg.sv $(CTRL_RTL) \
	  tb/models/fakeram_256x128.sv -v $(CTRL_KIT_CELLS) --top-module rot_tile_buf

# the package is copied for each size so that POINTS can be set
$(CTRL_BUILD)/p%/rot_pkg.sv: rtl/rot_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int POINTS =) [0-9]+;/\1 $*;/' $< > $@
	grep -q 'POINTS = $*;' $@

$(CTRL_BUILD)/p%/ctrl_top_tb: $(CTRL_BUILD)/p%/rot_pkg.sv $(CTRL_RTL) $(CTRL_TB) tests/unit/ctrl.mk
	mkdir -p $(@D)
	$(CTRL_VERILATOR) $(CTRL_BUILD_OPTIONS) -Mdir $(@D)/obj -o ../$(@F) --top-module ctrl_top_tb \
	  -Irtl -Itests/cases/p$* $< $(CTRL_RTL) tb/models/fakeram_256x128.sv $(CTRL_TB) \
	  -v $(CTRL_KIT_CELLS) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# the engine's test model replaces rot_engine
$(CTRL_BUILD)/model%/ctrl_top_tb: $(CTRL_BUILD)/p64/rot_pkg.sv $(CTRL_RTL) $(CTRL_TB) $(CTRL_MODEL) tests/unit/ctrl.mk
	mkdir -p $(@D)
	$(CTRL_VERILATOR) $(CTRL_BUILD_OPTIONS) -Mdir $(@D)/obj -o ../$(@F) --top-module ctrl_top_tb \
	  -GENGINE_MODEL=1 +define+ENGINE_MODEL_LATENCY=$* -Irtl -Itests/cases/p64 $< \
	  $(filter-out rtl/rot_engine.sv,$(CTRL_RTL)) $(CTRL_MODEL) tb/models/fakeram_256x128.sv $(CTRL_TB) \
	  -v $(CTRL_KIT_CELLS) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# a run passes when its last line is BENCH PASS and nothing reported an error
define ctrl_run
	@$(1) $(2) > $(3) 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' $(3) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e '%Error' -e 'ERROR' $(3); then \
	  tail -n 25 $(3); echo "FAIL $(3)"; exit 1; \
	fi; \
	echo "PASS $(3) $$(grep -h '^FIGURE' $(3))"

endef

# in the simulator, the design from random register values in the sized runs and from unknown ones with the model
ctrl_simulate = $(call simulate,ctrl_top_tb,$(1),$(2),$(3)) -Irtl -Itests/cases/p$(4)

ctrl-p64 ctrl-p32: ctrl-p%: $(CTRL_BUILD)/p%/rot_pkg.sv $(CTRL_RTL) $(CTRL_TB)
	$(foreach test,$(CTRL_TESTS),$(foreach seed,$(CTRL_SEEDS),\
	  $(call ctrl_run,$(call ctrl_simulate,$(CTRL_BUILD)/sim/p$*,$(seed),random:rubicon_rot,$*),$< $(CTRL_RTL) \
	    tb/models/fakeram_256x128.sv $(CTRL_TB) -v $(CTRL_KIT_CELLS) +test=$(test) +seed=$(seed),$(CTRL_BUILD)/sim/p$*/$(test)_$(seed).log)))

ctrl-model: $(CTRL_BUILD)/p64/rot_pkg.sv $(CTRL_RTL) $(CTRL_TB) $(CTRL_MODEL)
	$(foreach latency,$(CTRL_MODEL_LATENCIES),$(foreach test,$(CTRL_TESTS) margins,\
	  $(call ctrl_run,$(call ctrl_simulate,$(CTRL_BUILD)/sim/model$(latency),1,x,64),-GENGINE_MODEL=1 \
	    +define+ENGINE_MODEL_LATENCY=$(latency) $< $(filter-out rtl/rot_engine.sv,$(CTRL_RTL)) $(CTRL_MODEL) \
	    tb/models/fakeram_256x128.sv $(CTRL_TB) -v $(CTRL_KIT_CELLS) +test=$(test) +seed=1,$(CTRL_BUILD)/sim/model$(latency)/$(test).log)))

# the same runs in Verilator
ctrl-verilator-p64 ctrl-verilator-p32: ctrl-verilator-p%: $(CTRL_BUILD)/p%/ctrl_top_tb
	$(foreach test,$(CTRL_TESTS),$(foreach seed,$(CTRL_SEEDS),\
	  $(call ctrl_run,$<,+test=$(test) +seed=$(seed) +verilator+rand+reset+2 +verilator+seed+$(seed),$(<D)/$(test)_$(seed).log)))

ctrl-model-verilator: $(CTRL_MODEL_LATENCIES:%=$(CTRL_BUILD)/model%/ctrl_top_tb)
	$(foreach program,$^,$(foreach test,$(CTRL_TESTS) margins,\
	  $(call ctrl_run,$(program),+test=$(test) +seed=1,$(dir $(program))$(test).log)))

ctrl-clean:
	rm -rf $(CTRL_BUILD)/p64 $(CTRL_BUILD)/p32 $(CTRL_BUILD)/model* $(CTRL_BUILD)/sim $(CTRL_BUILD)/waivers.vlt
