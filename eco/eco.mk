# functional ECO after release 1.1: STATUS bit 3, tile cut short
# the patch changes a copy of the RTL and the bench, so that release 1.0's and 1.1's sources stay as they are
ECO_PATCH := eco/status_tile_cut.patch
ECO_SRC := build/eco/src
ECO_DESIGN := $(if $(GRADE),design_$(GRADE)_eco.json,design_eco.json)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["files"]))')
ECO_BENCH_RUNS = $(BENCH_RUNS) status status_resets
BENCH_ARGS_status = +test=status
BENCH_ARGS_status_resets = +test=status_resets

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/patch.sha: FORCE
	@mkdir -p $(@D)
	@{ patch --version | head -1; sha256sum $(ECO_PATCH) $(sort $(wildcard rtl/*.sv rtl/*.svh)) tb/rubicon_rot_tb.sv; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "$(notdir $@): inputs changed"; fi

# the copy is patched in a folder of its own and then moved into place, so that a reader never sees it half made
$(ECO_SRC)/applied: $(ECO_SRC)/patch.sha
	rm -rf $(ECO_SRC)/next && mkdir -p $(ECO_SRC)/next
	cp -r rtl tb $(ECO_SRC)/next/
	patch -s -p1 --batch -d $(ECO_SRC)/next < $(ECO_PATCH)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mv $(ECO_SRC)/next/rtl $(ECO_SRC)/next/tb $(ECO_SRC)/
	rmdir $(ECO_SRC)/next
	touch $@

# the patched bench in the simulator, with the ECO's own runs
eco-bench: eco-src
	$(MAKE) --no-print-directory sim BENCH_BUILD=build/eco/bench BENCH_TB=$(ECO_SRC)/tb/rubicon_rot_tb.sv \
	  BENCH_RTL="$(ECO_RTL)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# release 1.4: STATUS bit 4, TLAST out of place, patched on top of release 1.2's change
METAL_PATCH := eco/status_tlast.patch
METAL_SRC := build/metal/src
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["files"]))')
# the bit 3 and bit 4 tests share two runs, each with both resets between its tests, since sign-off takes at most
# 12 runs
METAL_NEW_RUNS = status_tlast status_tlast_resets
METAL_BENCH_RUNS = $(BENCH_RUNS) $(METAL_NEW_RUNS)
BENCH_ARGS_status_tlast = +test=status_tlast
BENCH_ARGS_status_tlast_resets = +test=status_tlast_resets

.PHONY: metal-src metal-bench metal-bench-old

metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/patch.sha: FORCE
	@mkdir -p $(@D)
	@{ patch --version | head -1; sha256sum $(ECO_PATCH) $(METAL_PATCH) $(sort $(wildcard rtl/*.sv rtl/*.svh)) tb/rubicon_rot_tb.sv; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "$(notdir $@): inputs changed"; fi

$(METAL_SRC)/applied: $(METAL_SRC)/patch.sha
	rm -rf $(METAL_SRC)/next && mkdir -p $(METAL_SRC)/next
	cp -r rtl tb $(METAL_SRC)/next/
	patch -s -p1 --batch -d $(METAL_SRC)/next < $(ECO_PATCH)
	patch -s -p1 --batch -d $(METAL_SRC)/next < $(METAL_PATCH)
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	mv $(METAL_SRC)/next/rtl $(METAL_SRC)/next/tb $(METAL_SRC)/
	rmdir $(METAL_SRC)/next
	touch $@

# the patched bench in the simulator, with the runs of both changes
metal-bench: metal-src
	$(MAKE) --no-print-directory sim BENCH_BUILD=build/metal/bench BENCH_TB=$(METAL_SRC)/tb/rubicon_rot_tb.sv \
	  BENCH_RTL="$(METAL_RTL)" BENCH_RUNS="$(METAL_BENCH_RUNS)"

# the new runs on release 1.3's RTL, where bit 4 reads 0, must each fail on a STATUS reply
metal-bench-old: metal-src eco-src
	@rm -rf build/metal/bench_old
	@if $(MAKE) --no-print-directory sim BENCH_BUILD=build/metal/bench_old SIM_BUILD=build/metal/bench_old/sim \
	  BENCH_TB=$(METAL_SRC)/tb/rubicon_rot_tb.sv BENCH_RTL="$(ECO_RTL)" BENCH_RUNS="$(METAL_NEW_RUNS)" > build/metal/bench_old.log 2>&1; then \
	  echo "FAIL metal-bench-old: the new runs pass on release 1.3's RTL"; exit 1; \
	fi
	@for run in $(METAL_NEW_RUNS); do \
	  grep -q '^FAIL .*STATUS' build/metal/bench_old/sim/$$run.result || { echo "FAIL metal-bench-old: $$run did not fail on STATUS"; exit 1; }; \
	  cat build/metal/bench_old/sim/$$run.result; \
	done
	@echo "PASS metal-bench-old: every new run fails on release 1.3's RTL"
