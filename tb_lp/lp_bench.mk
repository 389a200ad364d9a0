# low-power base: release 1.4's RTL with each SRAM clocked only in the cycles in which it is accessed
# its bench is release 1.4's with a third patch, the take right after a TLAST out of place; the SRAM clock is checked
# by an assertion of the RTL, since the bench does not reach inside the design
LP_PATCH := tb_lp/status_tlast_commit.patch
LP_SRC := build/lp/src
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')
LP_BENCH_TB = $(LP_SRC)/tb/rubicon_rot_tb.sv

# the same 12 runs as release 1.4, with the new test in status_tlast
LP_BENCH_RUNS = $(METAL_BENCH_RUNS)
LP_TLAST_RUN := status_tlast

.PHONY: lp-src lp-bench lp-bench-1.4 lp-bench-fault

lp-src: $(LP_SRC)/applied

$(LP_SRC)/patch.sha: FORCE
	@mkdir -p $(@D)
	@{ patch --version | head -1; sha256sum $(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(sort $(wildcard rtl/*.sv rtl/*.svh)) tb/rubicon_rot_tb.sv; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "$(notdir $@): inputs changed"; fi

# the locked patches also change rtl/, so the copy holds both folders and only the bench is kept
$(LP_SRC)/applied: $(LP_SRC)/patch.sha
	rm -rf $(LP_SRC)/next && mkdir -p $(LP_SRC)/next
	cp -r rtl tb $(LP_SRC)/next/
	patch -s -p1 --batch -d $(LP_SRC)/next < $(ECO_PATCH)
	patch -s -p1 --batch -d $(LP_SRC)/next < $(METAL_PATCH)
	patch -s -p1 --batch -d $(LP_SRC)/next < $(LP_PATCH)
	rm -rf $(LP_SRC)/tb
	mv $(LP_SRC)/next/tb $(LP_SRC)/
	rm -rf $(LP_SRC)/next
	touch $@

lp-bench: lp-src
	$(MAKE) --no-print-directory sim BENCH_BUILD=build/lp/bench BENCH_TB="$(LP_BENCH_TB)" \
	  BENCH_RTL="$(LP_RTL)" BENCH_RUNS="$(LP_BENCH_RUNS)"

# the run with the new test on release 1.4's RTL
lp-bench-1.4: lp-src metal-src
	$(MAKE) --no-print-directory sim BENCH_BUILD=build/lp/bench_1_4 BENCH_TB=$(LP_SRC)/tb/rubicon_rot_tb.sv \
	  BENCH_RTL="$(METAL_RTL)" BENCH_RUNS=$(LP_TLAST_RUN)

LP_FAULTS := build/lp/bench_faults

# copy of the low-power RTL for fault $(1)
lp_fault_copy = rm -rf $(LP_FAULTS)/$(1) && mkdir -p $(LP_FAULTS)/$(1)/rtl && cp $(LP_RTL) $(LP_FAULTS)/$(1)/rtl/

# run $(2) on the copy of fault $(1), which must fail with a verdict line that matches $(3)
lp_fault_run = if $(MAKE) --no-print-directory sim BENCH_BUILD=$(LP_FAULTS)/$(1) SIM_BUILD=$(LP_FAULTS)/$(1)/sim BENCH_TB="$(LP_BENCH_TB)" \
	  BENCH_RTL="$(addprefix $(LP_FAULTS)/$(1)/rtl/,$(notdir $(LP_RTL)))" BENCH_RUNS=$(2) > $(LP_FAULTS)/$(1).log 2>&1; then \
	  echo "FAIL lp-bench-fault: $(2) passes with fault $(1)"; exit 1; \
	fi; \
	grep -E '$(3)' $(LP_FAULTS)/$(1)/sim/$(2).result \
	  || { echo "FAIL lp-bench-fault: $(2) failed otherwise with fault $(1)"; cat $(LP_FAULTS)/$(1)/sim/$(2).result; exit 1; }

# three faults of the SRAM clock gate, each caught by the RTL's clock assertion, and two of bit 4 that only the take right
# after a TLAST out of place shows
lp-bench-fault: lp-src
	@mkdir -p $(LP_FAULTS)

	@$(call lp_fault_copy,gate_always)
	@perl -0pi -e 's/\.enable(\s+)\(enable \| rst\)/.enable$$1(1\x27b1)/ or die "no gate enable\n"' $(LP_FAULTS)/gate_always/rtl/rot_sram.sv
	@$(call lp_fault_run,gate_always,workload,^FAIL workload .*rot_sram.sv:[0-9]+: .*concurrent assertion failed)

	@$(call lp_fault_copy,gate_writes)
	@perl -0pi -e 's/\.enable(\s+)\(enable \| rst\)/.enable$$1(enable & we | rst)/ or die "no gate enable\n"' $(LP_FAULTS)/gate_writes/rtl/rot_sram.sv
	@$(call lp_fault_run,gate_writes,workload,^FAIL workload .*rot_sram.sv:[0-9]+: .*concurrent assertion failed)

	@$(call lp_fault_copy,gate_reset)
	@perl -0pi -e 's/\.enable(\s+)\(enable \| rst\)/.enable$$1(enable)/ or die "no gate enable\n"' $(LP_FAULTS)/gate_reset/rtl/rot_sram.sv
	@$(call lp_fault_run,gate_reset,workload,^FAIL workload .*rot_sram.sv:[0-9]+: .*concurrent assertion failed)

	@$(call lp_fault_copy,tlast_set_late)
	@perl -0pi -e 's/tlast_wrong <= beat_valid &/tlast_wrong <= tlast_wrong & beat_start | beat_valid &/ or die "no tlast_wrong\n"' \
	  $(LP_FAULTS)/tlast_set_late/rtl/rot_in_pack.sv
	@$(call lp_fault_run,tlast_set_late,$(LP_TLAST_RUN),^FAIL $(LP_TLAST_RUN) .*take right after TLAST .*STATUS)

	@$(call lp_fault_copy,tlast_clear_lost)
	@perl -0pi -e 's/(\n  \/\/ tlast out of place)/\n  logic tlast_set;\n\n  always_ff \@(posedge clk) tlast_set <= tlast_wrong;\n$$1/ or die "no tlast flag\n"' \
	  $(LP_FAULTS)/tlast_clear_lost/rtl/rot_ctrl.sv
	@perl -0pi -e 's/else if \(take\) begin(\s+)tlast_flag <= /else if (take & ~tlast_set) begin$$1tlast_flag <= / or die "no tlast clear\n"' \
	  $(LP_FAULTS)/tlast_clear_lost/rtl/rot_ctrl.sv
	@$(call lp_fault_run,tlast_clear_lost,$(LP_TLAST_RUN),^FAIL $(LP_TLAST_RUN) .*take right after TLAST .*STATUS)

	@echo "PASS lp-bench-fault: every planted fault fails with the expected message"
