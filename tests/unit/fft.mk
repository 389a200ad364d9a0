FFT_BUILD ?= build/fft
FFT_THREADS ?= 4
FFT_SEEDS ?= 1 2 3
FFT_SIZES ?= 64 32

FFT_RTL := rtl/rot_sine_rom.sv rtl/rot_cmul.sv rtl/rot_fft_delay.sv rtl/rot_fft_butterfly.sv \
           rtl/rot_fft_stage.sv rtl/rot_fft_twiddle.sv rtl/rot_fft_fwd.sv rtl/rot_fft_inv.sv
FFT_LINT_TOPS := rot_sine_rom rot_cmul rot_fft_fwd rot_fft_inv
FFT_BENCHES := fwd inv cmul

FFT_VERILATOR := verilator --timescale 1ns/1ps -j $(FFT_THREADS)
FFT_VERILATOR_BUILD := $(FFT_VERILATOR) --binary --timing --assert --x-assign unique --x-initial unique

.PHONY: fft-all fft-lint fft-table fft-unit fft-unit-verilator fft-negative fft-clean

fft-all: fft-lint fft-table fft-unit fft-negative

# package constants serve other units
$(FFT_BUILD)/lint.vlt: tests/unit/fft.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -rule UNUSEDPARAM -file "*/rot_pkg.sv"' > $@

fft-lint: $(FFT_BUILD)/lint.vlt
	for top in $(FFT_LINT_TOPS); do \
	  $(FFT_VERILATOR) --lint-only -Wall -Irtl --top-module $$top $< rtl/rot_pkg.sv $(FFT_RTL) || exit 1; \
	done
	$(FFT_VERILATOR) --lint-only -Wall -Irtl --top-module rot_cmul -GLATENCY=4 $< rtl/rot_pkg.sv $(FFT_RTL)

fft-table:
	python3 model/gen_sine_table.py --check

# the package is copied so that POINTS can be set for each size
$(FFT_BUILD)/p%/rot_pkg.sv: rtl/rot_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int POINTS =) [0-9]+;/\1 $*;/' $< > $@
	grep -q 'POINTS = $*;' $@

# bench binaries, one per size
define fft_bench_rule
$(FFT_BUILD)/p$(1)/$(2)/fft_$(2)_tb: $(FFT_BUILD)/p$(1)/rot_pkg.sv tests/unit/fft_$(2)_tb.sv $(FFT_RTL) rtl/rot_sine_table.svh
	$(FFT_VERILATOR_BUILD) --Mdir $$(@D) -o fft_$(2)_tb --top-module fft_$(2)_tb \
	  -Irtl -Itests/cases/p$(1) $$(filter %.sv,$$^)

endef
$(foreach size,$(FFT_SIZES),$(foreach bench,$(FFT_BENCHES),$(eval $(call fft_bench_rule,$(size),$(bench)))))

# module under test of each bench, which the random start fills
FFT_DUT_fwd := rot_fft_fwd
FFT_DUT_inv := rot_fft_inv
FFT_DUT_cmul := rot_cmul

# A run passes on its exit code and a summary with no errors: $(call fft_run,command,log)
define fft_run
	$(1) > $(2) 2>&1 || { tail -n 25 $(2); exit 1; }
	grep -q ' 0 errors$$' $(2) || { tail -n 25 $(2); exit 1; }
	grep " errors$$" $(2)

endef

# one bench in the simulator: $(call fft_simulate,bench,size,seed,start,work folder,rtl folder,cases)
fft_simulate = $(call simulate,fft_$(1)_tb,$(5),$(3),$(4)) -I$(6) -Itests/cases/p$(2) $(FFT_BUILD)/p$(2)/rot_pkg.sv \
  tests/unit/fft_$(1)_tb.sv $(addprefix $(6)/,$(notdir $(FFT_RTL))) +cases=$(7) +seed=$(3)

# Every bench runs from zeroed and from random flip-flop contents.
fft-unit: $(addprefix fft-unit-p,$(FFT_SIZES))

fft-unit-p%: $(FFT_BUILD)/p%/rot_pkg.sv $(FFT_RTL) rtl/rot_sine_table.svh $(FFT_BENCHES:%=tests/unit/fft_%_tb.sv)
	$(foreach bench,$(FFT_BENCHES),$(foreach seed,$(FFT_SEEDS),$(call fft_run,$(call fft_simulate,$(bench),$*,$(seed),random:$(FFT_DUT_$(bench)),$(FFT_BUILD)/sim/p$*/$(bench),rtl,tests/cases/p$*),$(FFT_BUILD)/sim/p$*/$(bench)/seed$(seed).log)))
	$(foreach bench,$(FFT_BENCHES),$(call fft_run,$(call fft_simulate,$(bench),$*,1,zero,$(FFT_BUILD)/sim/p$*/$(bench),rtl,tests/cases/p$*),$(FFT_BUILD)/sim/p$*/$(bench)/zero.log))

# the same runs in Verilator
fft-unit-verilator: $(addprefix fft-unit-verilator-p,$(FFT_SIZES))

fft-unit-verilator-p%: $(foreach bench,$(FFT_BENCHES),$(FFT_BUILD)/p%/$(bench)/fft_$(bench)_tb)
	$(foreach bench,$(FFT_BENCHES),$(foreach seed,$(FFT_SEEDS),$(call fft_run,$(FFT_BUILD)/p$*/$(bench)/fft_$(bench)_tb +cases=tests/cases/p$* +seed=$(seed) +verilator+rand+reset+2 +verilator+seed+$(seed),$(FFT_BUILD)/p$*/$(bench)/seed$(seed).log)))
	$(foreach bench,$(FFT_BENCHES),$(call fft_run,$(FFT_BUILD)/p$*/$(bench)/fft_$(bench)_tb +cases=tests/cases/p$* +seed=1 +verilator+rand+reset+0 +verilator+seed+1,$(FFT_BUILD)/p$*/$(bench)/zero.log))

# The benches must fail on a changed vector and on broken arithmetic. Each
# case changes one line of a copy and checks that the copy differs.
FFT_BAD := $(FFT_BUILD)/negative

define fft_mutant
	rm -rf $(FFT_BAD)/$(1) && mkdir -p $(FFT_BAD)/$(1)
	cp rtl/*.sv rtl/*.svh $(FFT_BAD)/$(1)/
	sed -i -E '$(3)' $(FFT_BAD)/$(1)/$(2)
	! cmp -s rtl/$(2) $(FFT_BAD)/$(1)/$(2)
	$(call fft_expect_failure,$(call fft_simulate,$(4),64,1,zero,$(FFT_BAD)/$(1),$(FFT_BAD)/$(1),tests/cases/p64),$(FFT_BAD)/$(1)/run.log,$(or $(5),ERROR))

endef

define fft_expect_failure
	if $(1) > $(2) 2>&1; then echo "$(2): bench passed on a bad input"; exit 1; fi
	grep -m 1 '$(3)' $(2)

endef

define fft_bad_vector
	rm -rf $(FFT_BAD)/$(1) && cp -r tests/cases/p64 $(FFT_BAD)/$(1)
	sed -i '$(3)s/^0/f/;t;$(3)s/^./0/' $(FFT_BAD)/$(1)/$(2)
	! cmp -s tests/cases/p64/$(2) $(FFT_BAD)/$(1)/$(2)
	$(call fft_expect_failure,$(call fft_simulate,$(4),64,1,zero,$(FFT_BAD)/$(1)/work,rtl,$(FFT_BAD)/$(1)),$(FFT_BAD)/$(1)/run.log,ERROR)

endef

fft-negative: $(FFT_BUILD)/p64/rot_pkg.sv $(FFT_RTL) rtl/rot_sine_table.svh $(FFT_BENCHES:%=tests/unit/fft_%_tb.sv)
	mkdir -p $(FFT_BAD)
	$(call fft_bad_vector,spectrum,lines_fwd.hex,1000,fwd)
	$(call fft_bad_vector,result,lines_out.hex,3000,inv)
	$(call fft_bad_vector,rotated,lines_rot.hex,5000,cmul)
	$(call fft_mutant,halving,rot_fft_butterfly.sv,s/round_up = value\[1\] & value\[0\]/round_up = value[0]/,fwd)
	$(call fft_mutant,saturation,rot_fft_butterfly.sv,s/return value\[SAMPLE_BITS\] \? SMALLEST : LARGEST;/return value[SAMPLE_BITS-1:0];/,inv)
	$(call fft_mutant,rounding,rot_cmul.sv,s/value\[TABLE_FRACTION\] & ~tie/value[TABLE_FRACTION]/,cmul)
	$(call fft_mutant,table,rot_sine_table.svh,s/d9352/d9353/,cmul)
	$(call fft_mutant,folding,rot_sine_rom.sv,s/cosine_negative = quadrant\[1\] \^ quadrant\[0\]/cosine_negative = quadrant[1]/,cmul)
	$(call fft_mutant,twiddle,rot_fft_twiddle.sv,s/if \(!CONJUGATE\)/if (CONJUGATE)/,inv)
	$(call fft_mutant,latency,rot_fft_fwd.sv,s/FWD_LATENCY = \(POINTS - 1\)/FWD_LATENCY = POINTS/,fwd,latency_check)

fft-clean:
	rm -rf $(FFT_BUILD)/p64 $(FFT_BUILD)/p32 $(FFT_BUILD)/sim $(FFT_BUILD)/negative $(FFT_BUILD)/lint.vlt
