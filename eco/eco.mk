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
	@{ patch --version | head -1; sha256sum $(ECO_PATCH) $(sort $(wildcard rtl/*.sv rtl/*.svh)) tb/rubicon_rot_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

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
