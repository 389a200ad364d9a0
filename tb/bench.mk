BENCH_BUILD ?= build/bench
BENCH_POINTS ?= 64
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.941
BENCH_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the 32-point bench takes a copy of the package with the size changed
ifeq ($(BENCH_POINTS),64)
BENCH_PACKAGE = rtl/rot_pkg.sv
else
BENCH_PACKAGE = $(BENCH_BUILD)/rot_pkg.sv
endif

BENCH_RTL = $(BENCH_PACKAGE) $(filter-out rtl/rot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
BENCH_TB = tb/rubicon_rot_tb.sv
BENCH_CASES = $(wildcard tests/cases/p*/cases.svh tests/cases/p*/tiles.hex tests/cases/p*/sets.hex tests/cases/p*/expect.hex)
BENCH_PROGRAM = $(BENCH_BUILD)/rubicon_rot_tb

# runs and their plusargs, +period_ns is added last
BENCH_RUNS = workload backpressure backpressure_2 ring ring_reset clk_reset both_resets both_resets_2 framing extremes
BENCH_ARGS_workload = +test=workload
BENCH_ARGS_backpressure = +test=backpressure +seed=1
BENCH_ARGS_backpressure_2 = +test=backpressure +seed=2
BENCH_ARGS_ring = +test=ring
BENCH_ARGS_ring_reset = +test=ring_reset
BENCH_ARGS_clk_reset = +test=clk_reset
BENCH_ARGS_both_resets = +test=both_resets +verilator+rand+reset+2
BENCH_ARGS_both_resets_2 = +test=both_resets +seed=2 +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_framing = +test=framing
BENCH_ARGS_extremes = +test=extremes

# a run passes when its own last line is BENCH PASS and nothing failed on the way.
# Verilator's closing report lines start with "- " and are skipped.
BENCH_JUDGE = judge() { \
	  log=$$1; code=$$2; \
	  last=$$(grep -v -E '^- |^FIGURE |^[[:space:]]*$$' $$log | tail -n 1); \
	  if grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	    grep -m 1 -E 'ERROR|%Error|%Fatal|Assertion failed' $$log || echo "BENCH FAIL"; return 1; \
	  fi; \
	  if [ "$$code" != 0 ]; then grep -m 1 -i 'error' $$log || echo "exit code $$code"; return 1; fi; \
	  if [ "$$last" != "BENCH PASS" ]; then echo "last line: $$last"; return 1; fi; \
	  return 0; \
	}

# run $(1) with the command $(2), logging to $(3) and writing the verdict line to $(4)
bench_run = $(BENCH_JUDGE); \
	start=$$(date +%s.%N); \
	$(2) > $(3) 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if reason=$$(judge $(3) $$code); then \
	  printf 'PASS %-16s %6.1f s\n' $(1) $$seconds > $(4); \
	else \
	  printf 'FAIL %-16s %6.1f s  %s\n' $(1) $$seconds "$$reason" > $(4); \
	fi; \
	cat $(4)

bench_summary = passed=$$(cat $(1) | grep -c '^PASS'); \
	failed=$$(cat $(1) | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: bench bench-p32 bench-verilator bench-verilator-p32 bench-build bench-clean bench-force

# the project's runs are in the simulator (sim and sim-p32 in tools/sim.mk), and the Verilator build stays
# runnable because sign-off runs the testbench there
bench: sim

bench-p32: sim-p32

bench-build: $(BENCH_PROGRAM)

$(BENCH_BUILD)/rot_pkg.sv: rtl/rot_pkg.sv
	mkdir -p $(@D)
	sed 's/parameter int POINTS = 64;/parameter int POINTS = $(BENCH_POINTS);/' $< > $@
	grep -q 'POINTS = $(BENCH_POINTS);' $@

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CASES) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(BENCH_THREADS) -I. -Irtl \
	  -Mdir $(BENCH_BUILD)/obj -o ../rubicon_rot_tb --top-module rubicon_rot_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) -v $(BENCH_KIT_CELLS) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

$(BENCH_BUILD)/%.result: $(BENCH_PROGRAM) bench-force
	@$(call bench_run,$*,$(BENCH_PROGRAM) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_BUILD)/$*.log,$@)

bench-verilator: $(BENCH_RUNS:%=$(BENCH_BUILD)/%.result)
	@grep -h '^FIGURE' $(BENCH_BUILD)/workload.log 2>/dev/null || true
	@$(call bench_summary,$^)

bench-verilator-p32:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bench-verilator BENCH_POINTS=32 BENCH_BUILD=$(BENCH_BUILD)/p32

bench-clean:
	rm -rf $(BENCH_BUILD)

bench-force:
