SIM_BUILD ?= $(BENCH_BUILD)/poppy
SIM_SEED ?= 1
SIM_START_SEEDS ?= 1 7
SIM_THREADS ?= 1
SIM_TIMEOUT ?= 600

SIM_POPPY = timeout $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)

# Command of one run, for the unit benches and the checks: $(call simulate,top,work folder,seed,start), with the
# sources, options and plusargs after it. The start is x (four-state from unknown), zero, or random:MODULE, which
# runs that module in two states from random register values drawn with the seed.
sim_start = $(if $(filter random:%,$(1)),--two-state=random:$(2) --two-state-module $(patsubst random:%,%,$(1)),$(if $(filter zero,$(1)),--x-initial 0))
simulate = mkdir -p $(2) && $(SIM_POPPY) --top $(1) --seed $(3) --cache $(2)/cache $(call sim_start,$(4),$(3))

# main bench
SIM_OPTIONS_both_resets = $(call sim_start,random:rubicon_rot,$(word 1,$(SIM_START_SEEDS)))
SIM_OPTIONS_both_resets_2 = $(call sim_start,random:rubicon_rot,$(word 2,$(SIM_START_SEEDS)))

SIM_BENCH = $(SIM_POPPY) -f $(SIM_BUILD)/files.f -I. -Irtl --top rubicon_rot_tb --seed $(SIM_SEED) --cache $(SIM_BUILD)/cache

.PHONY: sim sim-p32 sim-clean

$(SIM_BUILD)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CASES) tools/sim.mk tb/bench.mk
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) '-v $(BENCH_KIT_CELLS)' $(BENCH_TB) > $@

$(SIM_BUILD)/%.result: $(SIM_BUILD)/files.f bench-force
	@$(call bench_run,$*,$(SIM_BENCH) $(SIM_OPTIONS_$*) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS),$(SIM_BUILD)/$*.log,$@)

sim: $(BENCH_RUNS:%=$(SIM_BUILD)/%.result)
	@grep -h '^FIGURE' $(SIM_BUILD)/workload.log 2>/dev/null || true
	@$(call bench_summary,$^)

sim-p32:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim BENCH_POINTS=32 BENCH_BUILD=$(BENCH_BUILD)/p32 SIM_BUILD=$(SIM_BUILD)/p32

sim-clean:
	rm -rf $(SIM_BUILD)
