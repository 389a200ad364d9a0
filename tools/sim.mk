SIM_BUILD ?= $(BENCH_BUILD)/poppy
SIM_SEED ?= 1
SIM_START_SEEDS ?= 1 7

# random start states for the design in the runs that reset everything from them
SIM_OPTIONS_both_resets = --two-state=random:$(word 1,$(SIM_START_SEEDS)) --two-state-module rubicon_rot
SIM_OPTIONS_both_resets_2 = --two-state=random:$(word 2,$(SIM_START_SEEDS)) --two-state-module rubicon_rot

SIM_POPPY = poppy sim -f $(SIM_BUILD)/files.f -I. -Irtl --timescale 1ns/1ps --top rubicon_rot_tb \
	--seed $(SIM_SEED) --threads 1 --cache $(SIM_BUILD)/cache

.PHONY: sim sim-clean

$(SIM_BUILD)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CASES) tools/sim.mk tb/bench.mk
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) '-v $(BENCH_KIT_CELLS)' $(BENCH_TB) > $@

$(SIM_BUILD)/%.result: $(SIM_BUILD)/files.f bench-force
	@$(call bench_run,$*,$(SIM_POPPY) $(SIM_OPTIONS_$*) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS),$(SIM_BUILD)/$*.log,$@)

sim: $(BENCH_RUNS:%=$(SIM_BUILD)/%.result)
	@grep -h '^FIGURE' $(SIM_BUILD)/workload.log 2>/dev/null || true
	@$(call bench_summary,$^)

sim-clean:
	rm -rf $(SIM_BUILD)
