CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 600
CHECKS_RTL ?= $(RTL_FILES)
CHECKS_RAM ?= tb/models/fakeram_256x128.sv
CHECKS_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CELLS ?= $(CHECKS_DIR)/cells
CHECKS_SYNTH_NETLIST ?= $(FLOW_DIR)/synth/$(TOP).v
CHECKS_SCAN_NETLIST ?= $(FLOW_DIR)/place_detail.v
CHECKS_SCAN_LOG ?= $(FLOW_DIR)/logs/scan_stitch.log

LATENCY_LIMIT ?= 176
LATENCY_PERIOD_LIMIT ?= 12900
XPROP_CYCLES ?= 40000
SCAN_MAX_LENGTH ?= 1024

POPPY = timeout $(CHECKS_TIMEOUT) poppy sim --timescale 1ns/1ps --seed 1 --threads $(CHECKS_THREADS)

# verdict on the log $(1): exit code 0 in status, and $(2) as the last line with Verilator's closing report left out
define checks_verdict
	grep -E '^(ERROR|FIGURE|%Error|%Fatal|FATAL|error|clk cycles|beats in)' $(1) | head -40; \
	last=$$(grep -v -E '^- |^[[:space:]]*$$' $(1) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "$(2)" ]; then echo "FAIL $(3): exit $$status, last line: $$last"; exit 1; fi; \
	echo "PASS $(3)"
endef

.PHONY: checks latency xprop xprop-rtl xprop-netlist scan-sim checks-faults latency-fault xprop-fault scan-fault

checks: latency xprop scan-sim

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells do the same logic,
# so their models are the RVT ones renamed, made here and never kept in the repository.
$(CHECKS_CELLS)/done: tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	for model in $(CHECKS_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$model); \
	  for flavor in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(@D)/$${name/RVT/$${flavor}VT} || exit 1; \
	  done; \
	done
	ls $(CHECKS_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(@D)/*.v | sed 's/^/-v /' > $@

# netlist file list: $(1) netlist, $(2) bench, $(3) list
define checks_netlist_files
	mkdir -p $(dir $(3))
	{ echo $(1); echo $(CHECKS_RAM); cat $(CHECKS_CELLS)/done; echo $(2); } > $(3)
endef

# line latency of every pass, in Verilator
$(CHECKS_DIR)/latency/latency_tb: $(CHECKS_RTL) $(CHECKS_RAM) tests/latency/latency_tb.sv tools/checks.mk
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECKS_THREADS) \
	  -Irtl -Mdir $(@D)/obj -o ../latency_tb --top-module latency_tb \
	  $(CHECKS_RTL) $(CHECKS_RAM) -v $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/latency/latency_tb.sv \
	  > $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

latency: $(CHECKS_DIR)/latency/latency_tb
	@timeout $(CHECKS_TIMEOUT) $< +limit=$(LATENCY_LIMIT) +period_limit=$(LATENCY_PERIOD_LIMIT) \
	  > $(CHECKS_DIR)/latency/run.log 2>&1; status=$$?; \
	sed -n '/^pass  tile/,/^tile period/p' $(CHECKS_DIR)/latency/run.log | grep -v -E '^(ERROR|FIGURE)'; \
	$(call checks_verdict,$(CHECKS_DIR)/latency/run.log,LATENCY PASS,latency)

# four-state run from X after the minimum resets, on the RTL and on the synthesized netlist
xprop: xprop-rtl xprop-netlist

xprop-rtl: $(CHECKS_RTL) $(CHECKS_RAM) tests/xprop/xprop_tb.sv
	@mkdir -p $(CHECKS_DIR)/xprop/rtl
	@printf '%s\n' $(CHECKS_RTL) $(CHECKS_RAM) '-v $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v' \
	  tests/xprop/xprop_tb.sv > $(CHECKS_DIR)/xprop/rtl/files.f
	@$(POPPY) -f $(CHECKS_DIR)/xprop/rtl/files.f -Irtl --top xprop_tb --cache $(CHECKS_DIR)/xprop/rtl/cache \
	  +cycles=$(XPROP_CYCLES) > $(CHECKS_DIR)/xprop/rtl/run.log 2>&1; status=$$?; \
	$(call checks_verdict,$(CHECKS_DIR)/xprop/rtl/run.log,XPROP PASS,xprop on the RTL)

xprop-netlist: $(CHECKS_CELLS)/done tests/xprop/xprop_tb.sv
	@test -f $(CHECKS_SYNTH_NETLIST) || { echo "FAIL xprop on the netlist: no $(CHECKS_SYNTH_NETLIST), run make synth"; exit 1; }
	@newer=$$(find $(CHECKS_RTL) -newer $(CHECKS_SYNTH_NETLIST) | wc -l); \
	if [ $$newer -gt 0 ]; then echo "note: $$newer RTL files are newer than $(CHECKS_SYNTH_NETLIST)"; fi
	@$(call checks_netlist_files,$(CHECKS_SYNTH_NETLIST),tests/xprop/xprop_tb.sv,$(CHECKS_DIR)/xprop/netlist/files.f)
	@$(POPPY) -f $(CHECKS_DIR)/xprop/netlist/files.f -nospecify --top xprop_tb --cache $(CHECKS_DIR)/xprop/netlist/cache \
	  +cycles=$(XPROP_CYCLES) > $(CHECKS_DIR)/xprop/netlist/run.log 2>&1; status=$$?; \
	$(call checks_verdict,$(CHECKS_DIR)/xprop/netlist/run.log,XPROP PASS,xprop on the netlist)

# scan shift through the stitched netlist, each chain checked against the count that the stitch logged
scan-sim: $(CHECKS_CELLS)/done tests/scan/scan_tb.sv
	@test -f $(CHECKS_SCAN_NETLIST) || { echo "FAIL scan-sim: no stitched netlist $(CHECKS_SCAN_NETLIST)"; exit 1; }
	@test $(CHECKS_SCAN_NETLIST) -nt $(FLOW_DIR)/scan_stitch.odb -a $(CHECKS_SCAN_NETLIST) -nt $(CHECKS_SCAN_LOG) \
	  || { echo "FAIL scan-sim: $(CHECKS_SCAN_NETLIST) is older than the stitch"; exit 1; }
	@test $$(grep -c '^scan chain [0-9]*: [0-9]* flops' $(CHECKS_SCAN_LOG)) -eq 16 || { echo "FAIL scan-sim: no chain counts in $(CHECKS_SCAN_LOG)"; exit 1; }
	@$(call checks_netlist_files,$(CHECKS_SCAN_NETLIST),tests/scan/scan_tb.sv,$(CHECKS_DIR)/scan/files.f)
	@$(POPPY) -f $(CHECKS_DIR)/scan/files.f -nospecify --top scan_tb --cache $(CHECKS_DIR)/scan/cache \
	  +max_length=$(SCAN_MAX_LENGTH) $$(sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(CHECKS_SCAN_LOG)) \
	  > $(CHECKS_DIR)/scan/run.log 2>&1; status=$$?; \
	sed -n '/^chain /,/^FIGURE/p' $(CHECKS_DIR)/scan/run.log | grep -v -E '^(ERROR|FIGURE)'; \
	$(call checks_verdict,$(CHECKS_DIR)/scan/run.log,SCAN PASS,scan-sim)

# Each check once more on a bad input, where it must fail for the reason planted.
checks-faults: latency-fault xprop-fault scan-fault

latency-fault: $(CHECKS_DIR)/latency/latency_tb
	@mkdir -p $(CHECKS_DIR)/fault
	@! timeout $(CHECKS_TIMEOUT) $< +limit=160 > $(CHECKS_DIR)/fault/latency.log 2>&1
	@grep -m 1 'latency [0-9]* over 160' $(CHECKS_DIR)/fault/latency.log
	@echo "PASS latency-fault: fails with the limit at 160"

# the input unit's buffer select loses its reset, so s_axis_tready stays unknown
xprop-fault: $(CHECKS_RTL)
	@rm -rf $(CHECKS_DIR)/fault/rtl && mkdir -p $(CHECKS_DIR)/fault/rtl
	@cp $(CHECKS_RTL) $(CHECKS_DIR)/fault/rtl/
	@perl -0pi -e 's/(if \(rst\) begin\n\s*filling <= 1.b0;\n)\s*target <= 1.b0;\n/$$1/ or die "no reset of target\n"' \
	  $(CHECKS_DIR)/fault/rtl/rot_in_pack.sv
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xprop-rtl CHECKS_DIR=$(CHECKS_DIR)/fault \
	  CHECKS_RTL="$(addprefix $(CHECKS_DIR)/fault/rtl/,$(notdir $(CHECKS_RTL)))" > $(CHECKS_DIR)/fault/xprop.log 2>&1
	@grep -m 1 'ERROR at .* s_axis_tready is x' $(CHECKS_DIR)/fault/xprop.log
	@echo "PASS xprop-fault: fails with the reset of target removed"

# one scan input pin, about a third of the way into the netlist's flops, is tied low
scan-fault: $(CHECKS_CELLS)/done
	@mkdir -p $(CHECKS_DIR)/fault
	@perl -pe 'BEGIN { $$n = 0 } if (/^\s*\.SI\(/ && ++$$n == 2500) { s/\.SI\([^)]*\)/.SI(1'\''b0)/ }' \
	  $(CHECKS_SCAN_NETLIST) > $(CHECKS_DIR)/fault/scan_cut.v
	@test $$(diff $(CHECKS_SCAN_NETLIST) $(CHECKS_DIR)/fault/scan_cut.v | grep -c '^>') -eq 1
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim CHECKS_DIR=$(CHECKS_DIR)/fault \
	  CHECKS_CELLS=$(CHECKS_CELLS) CHECKS_SCAN_NETLIST=$(CHECKS_DIR)/fault/scan_cut.v > $(CHECKS_DIR)/fault/scan.log 2>&1
	@grep -m 1 'ERROR: chain [0-9]*: the pattern never reached' $(CHECKS_DIR)/fault/scan.log
	@echo "PASS scan-fault: fails with one scan input tied low"
