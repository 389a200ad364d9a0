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
CHECKS_FINAL_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
SCAN_FINAL_CHAINS ?=

LATENCY_LIMIT ?= 176
LATENCY_PERIOD_LIMIT ?= 12900
XPROP_CYCLES ?= 40000
SCAN_MAX_LENGTH ?= 1024

POPPY = timeout $(CHECKS_TIMEOUT) poppy sim --timescale 1ns/1ps --seed 1 --threads $(CHECKS_THREADS)

# verdict on the log $(1): exit code 0 in status, and $(2) as the last line with Verilator's closing report left out
define checks_verdict
	grep -E '^(ERROR|FIGURE|%Error|%Fatal|FATAL|error|clk cycles|scan_out checked|beats in)' $(1) | head -40; \
	last=$$(grep -v -E '^- |^[[:space:]]*$$' $(1) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "$(2)" ]; then echo "FAIL $(3): exit $$status, last line: $$last"; exit 1; fi; \
	echo "PASS $(3)"
endef

.PHONY: checks latency latency-verilator xprop xprop-rtl xprop-netlist xprop-final scan-sim scan-sim-final checks-faults latency-fault xprop-fault \
  xprop-scan-fault scan-fault scan-final-fault scan-trace-fault scan-spare-fault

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

# line latency of every pass
LATENCY_RUN = $(POPPY) -Irtl --top latency_tb --cache $(CHECKS_DIR)/latency/cache $(CHECKS_RTL) $(CHECKS_RAM) \
  -v $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/latency/latency_tb.sv

latency: $(CHECKS_RTL) $(CHECKS_RAM) tests/latency/latency_tb.sv
	@mkdir -p $(CHECKS_DIR)/latency
	@$(LATENCY_RUN) +limit=$(LATENCY_LIMIT) +period_limit=$(LATENCY_PERIOD_LIMIT) \
	  > $(CHECKS_DIR)/latency/run.log 2>&1; status=$$?; \
	sed -n '/^pass  tile/,/^tile period/p' $(CHECKS_DIR)/latency/run.log | grep -v -E '^(ERROR|FIGURE)'; \
	$(call checks_verdict,$(CHECKS_DIR)/latency/run.log,LATENCY PASS,latency)

# the same check in Verilator
$(CHECKS_DIR)/latency/verilator/latency_tb: $(CHECKS_RTL) $(CHECKS_RAM) tests/latency/latency_tb.sv tools/checks.mk
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECKS_THREADS) \
	  -Irtl -Mdir $(@D)/obj -o ../latency_tb --top-module latency_tb \
	  $(CHECKS_RTL) $(CHECKS_RAM) -v $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/latency/latency_tb.sv \
	  > $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

latency-verilator: $(CHECKS_DIR)/latency/verilator/latency_tb
	@timeout $(CHECKS_TIMEOUT) $< +limit=$(LATENCY_LIMIT) +period_limit=$(LATENCY_PERIOD_LIMIT) \
	  > $(<D)/run.log 2>&1; status=$$?; \
	sed -n '/^pass  tile/,/^tile period/p' $(<D)/run.log | grep -v -E '^(ERROR|FIGURE)'; \
	$(call checks_verdict,$(<D)/run.log,LATENCY PASS,latency in Verilator)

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

# the same on the final netlist of the delivered database, after the clock tree, hold repair and recovery
xprop-final: $(CHECKS_CELLS)/done tests/xprop/xprop_tb.sv
	@test -f $(CHECKS_FINAL_NETLIST) || { echo "FAIL xprop on the final netlist: no $(CHECKS_FINAL_NETLIST)"; exit 1; }
	@$(call checks_netlist_files,$(CHECKS_FINAL_NETLIST),tests/xprop/xprop_tb.sv,$(CHECKS_DIR)/xprop/final/files.f)
	@$(POPPY) -f $(CHECKS_DIR)/xprop/final/files.f -nospecify --top xprop_tb --cache $(CHECKS_DIR)/xprop/final/cache \
	  +cycles=$(XPROP_CYCLES) +scan_stitched > $(CHECKS_DIR)/xprop/final/run.log 2>&1; status=$$?; \
	$(call checks_verdict,$(CHECKS_DIR)/xprop/final/run.log,XPROP PASS,xprop on the final netlist)

# chains of the netlist $(1) into the folder $(2), as plusargs in chains.txt and in shift order in order.tsv, for the check $(3)
define scan_trace
	$(PYTHON) scripts/scan_chains.py $(1) --models $$(sed 's/^-v //' $(CHECKS_CELLS)/done) $(CHECKS_RAM) \
	  --order $(2)/order.tsv > $(2)/chains.txt 2> $(2)/trace.log; status=$$?; cat $(2)/trace.log; \
	if [ $$status -ne 0 ] || [ $$(grep -c '^+length[0-9]*=[0-9]* +inverted[0-9]*=[01]$$' $(2)/chains.txt) -ne 16 ]; then \
	  echo "FAIL $(3): the chains of $(1) cannot be traced"; exit 1; fi
endef

# shift through the netlist $(1) with the chains listed in $(2), in the folder $(3), for the check $(4)
define scan_shift
	$(call checks_netlist_files,$(1),tests/scan/scan_tb.sv,$(3)/files.f)
	$(POPPY) -f $(3)/files.f -nospecify --top scan_tb --cache $(3)/cache +max_length=$(SCAN_MAX_LENGTH) $$(cat $(2)) \
	  > $(3)/run.log 2>&1; status=$$?; \
	sed -n '/^chain /,/^FIGURE/p' $(3)/run.log | grep -v -E '^(ERROR|FIGURE)'; \
	$(call checks_verdict,$(3)/run.log,SCAN PASS,$(4))
endef

# scan shift through the stitched netlist, with the traced lengths held to the counts that the stitch logged
scan-sim: $(CHECKS_CELLS)/done tests/scan/scan_tb.sv scripts/scan_chains.py
	@test -f $(CHECKS_SCAN_NETLIST) || { echo "FAIL scan-sim: no stitched netlist $(CHECKS_SCAN_NETLIST)"; exit 1; }
	@test $(CHECKS_SCAN_NETLIST) -nt $(FLOW_DIR)/scan_stitch.odb -a $(CHECKS_SCAN_NETLIST) -nt $(CHECKS_SCAN_LOG) \
	  || { echo "FAIL scan-sim: $(CHECKS_SCAN_NETLIST) is older than the stitch"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@$(call scan_trace,$(CHECKS_SCAN_NETLIST),$(CHECKS_DIR)/scan,scan-sim)
	@diff <(sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(CHECKS_SCAN_LOG)) \
	  <(grep -o '^+length[0-9]*=[0-9]*' $(CHECKS_DIR)/scan/chains.txt) \
	  || { echo "FAIL scan-sim: the traced lengths differ from the counts in $(CHECKS_SCAN_LOG)"; exit 1; }
	@$(call scan_shift,$(CHECKS_SCAN_NETLIST),$(CHECKS_DIR)/scan/chains.txt,$(CHECKS_DIR)/scan,scan-sim)

# The same shift through the final netlist, after the clock tree and hold repair, with the lengths and inversions
# traced from that netlist. The netlist is not a prerequisite, so that this rule never starts the layout flow.
scan-sim-final: $(CHECKS_CELLS)/done tests/scan/scan_tb.sv scripts/scan_chains.py
	@test -f $(CHECKS_FINAL_NETLIST) || { echo "FAIL scan-sim-final: no netlist $(CHECKS_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_final
	@$(if $(SCAN_FINAL_CHAINS),echo "chains as given in $(SCAN_FINAL_CHAINS)"; cp $(SCAN_FINAL_CHAINS) $(CHECKS_DIR)/scan_final/chains.txt,$(call scan_trace,$(CHECKS_FINAL_NETLIST),$(CHECKS_DIR)/scan_final,scan-sim-final))
	@$(call scan_shift,$(CHECKS_FINAL_NETLIST),$(CHECKS_DIR)/scan_final/chains.txt,$(CHECKS_DIR)/scan_final,scan-sim-final)

# Each check once more on a bad input, where it must fail for the reason planted.
checks-faults: latency-fault xprop-fault xprop-scan-fault scan-fault

latency-fault: $(CHECKS_RTL) $(CHECKS_RAM) tests/latency/latency_tb.sv
	@mkdir -p $(CHECKS_DIR)/fault
	@! $(LATENCY_RUN) +limit=160 > $(CHECKS_DIR)/fault/latency.log 2>&1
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

# the top level's line that drives scan_out low before the chains are stitched is removed, so the port is left
# undriven: x in the RTL, where it is a variable
xprop-scan-fault: $(CHECKS_RTL)
	@rm -rf $(CHECKS_DIR)/fault_scan && mkdir -p $(CHECKS_DIR)/fault_scan/rtl
	@cp $(CHECKS_RTL) $(CHECKS_DIR)/fault_scan/rtl/
	@perl -0pi -e 's/\n\s*assign scan_out = .0;\n/\n/ or die "no line driving scan_out low\n"' \
	  $(CHECKS_DIR)/fault_scan/rtl/rubicon_rot.sv
	@test $$(diff $(filter %/rubicon_rot.sv,$(CHECKS_RTL)) $(CHECKS_DIR)/fault_scan/rtl/rubicon_rot.sv | grep -c '^[<>]') -eq 1
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xprop-rtl CHECKS_DIR=$(CHECKS_DIR)/fault_scan \
	  CHECKS_RTL="$(addprefix $(CHECKS_DIR)/fault_scan/rtl/,$(notdir $(CHECKS_RTL)))" > $(CHECKS_DIR)/fault_scan/xprop.log 2>&1
	@grep -m 1 -E 'ERROR at .* scan_out is [xz]{16}, not low before the chains are stitched' $(CHECKS_DIR)/fault_scan/xprop.log
	@echo "PASS xprop-scan-fault: fails with the line driving scan_out low removed"

# one scan input pin, about a third of the way into the netlist's flops, is tied low, which the trace must refuse
scan-fault: $(CHECKS_CELLS)/done
	@mkdir -p $(CHECKS_DIR)/fault
	@perl -pe 'BEGIN { $$n = 0 } if (/^\s*\.SI\(/ && ++$$n == 2500) { s/\.SI\([^)]*\)/.SI(1'\''b0)/ }' \
	  $(CHECKS_SCAN_NETLIST) > $(CHECKS_DIR)/fault/scan_cut.v
	@test $$(diff $(CHECKS_SCAN_NETLIST) $(CHECKS_DIR)/fault/scan_cut.v | grep -c '^>') -eq 1
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim CHECKS_DIR=$(CHECKS_DIR)/fault \
	  CHECKS_CELLS=$(CHECKS_CELLS) CHECKS_SCAN_NETLIST=$(CHECKS_DIR)/fault/scan_cut.v > $(CHECKS_DIR)/fault/scan.log 2>&1
	@grep -m 1 'FAIL .*: chain [0-9]*: stops after .*, net .* reaches no scan input' $(CHECKS_DIR)/fault/scan.log
	@echo "PASS scan-fault: fails with one scan input tied low"

# copy of the final netlist in which the scan input of a flop deep in chain 7 takes the net that feeds the flop
# before it, which is thereby skipped; $(1) folder with the traced order.tsv, $(2) copy
define scan_skip
	IFS=$$'\t' read -r skipped from <<< "$$(awk -F'\t' '$$1 == 7 && $$2 == 300 { print $$3 "\t" $$4 }' $(1)/order.tsv)"; \
	IFS=$$'\t' read -r next to <<< "$$(awk -F'\t' '$$1 == 7 && $$2 == 301 { print $$3 "\t" $$4 }' $(1)/order.tsv)"; \
	test -n "$$from" -a -n "$$to" || { echo "FAIL: chain 7 has no flops 300 and 301"; exit 1; }; \
	echo "skipped $$skipped, $$next takes $$from"; \
	SKIP_FROM="$$to" SKIP_TO="$$from" perl -pe 's/\.SI\(\Q$$ENV{SKIP_FROM}\E\)/.SI($$ENV{SKIP_TO})/' $(CHECKS_FINAL_NETLIST) > $(2); \
	test $$(diff $(CHECKS_FINAL_NETLIST) $(2) | grep -c '^>') -eq 1 || { echo "FAIL: not one line changed in $(2)"; exit 1; }
endef

# The copy with a skipped flop is simulated with the chains of the original, so the testbench itself must find
# chain 7 one flop short and no longer inverting.
scan-final-fault: $(CHECKS_CELLS)/done
	@test -f $(CHECKS_FINAL_NETLIST) || { echo "FAIL scan-final-fault: no netlist $(CHECKS_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/fault/final_good
	@$(call scan_trace,$(CHECKS_FINAL_NETLIST),$(CHECKS_DIR)/fault/final_good,scan-final-fault)
	@$(call scan_skip,$(CHECKS_DIR)/fault/final_good,$(CHECKS_DIR)/fault/final_skip.v)
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim-final CHECKS_DIR=$(CHECKS_DIR)/fault \
	  CHECKS_CELLS=$(CHECKS_CELLS) CHECKS_FINAL_NETLIST=$(CHECKS_DIR)/fault/final_skip.v \
	  SCAN_FINAL_CHAINS=$(CHECKS_DIR)/fault/final_good/chains.txt > $(CHECKS_DIR)/fault/scan_final.log 2>&1
	@grep -m 1 'ERROR: chain 7: [0-9]* flops in simulation, [0-9]* expected' $(CHECKS_DIR)/fault/scan_final.log
	@grep -m 1 'ERROR: chain 7: not inverting in simulation, inverting expected' $(CHECKS_DIR)/fault/scan_final.log
	@echo "PASS scan-final-fault: fails with one flop of chain 7 skipped"

# the tracer on two copies of the final netlist, one with a scan input tied low and one with a flop skipped
scan-trace-fault: $(CHECKS_CELLS)/done
	@test -f $(CHECKS_FINAL_NETLIST) || { echo "FAIL scan-trace-fault: no netlist $(CHECKS_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/fault/trace_good $(CHECKS_DIR)/fault/trace_cut $(CHECKS_DIR)/fault/trace_skip
	@$(call scan_trace,$(CHECKS_FINAL_NETLIST),$(CHECKS_DIR)/fault/trace_good,scan-trace-fault)
	@perl -pe 'BEGIN { $$n = 0 } if (/^\s*\.SI\(/ && ++$$n == 2500) { s/\.SI\([^)]*\)/.SI(1'\''b0)/ }' \
	  $(CHECKS_FINAL_NETLIST) > $(CHECKS_DIR)/fault/trace_cut.v
	@test $$(diff $(CHECKS_FINAL_NETLIST) $(CHECKS_DIR)/fault/trace_cut.v | grep -c '^>') -eq 1
	@! ( $(call scan_trace,$(CHECKS_DIR)/fault/trace_cut.v,$(CHECKS_DIR)/fault/trace_cut,scan-trace-fault) ) > /dev/null
	@grep -m 1 'FAIL .*: chain [0-9]*: stops after .*, net .* reaches no scan input' $(CHECKS_DIR)/fault/trace_cut/trace.log
	@$(call scan_skip,$(CHECKS_DIR)/fault/trace_good,$(CHECKS_DIR)/fault/trace_skip.v)
	@! ( $(call scan_trace,$(CHECKS_DIR)/fault/trace_skip.v,$(CHECKS_DIR)/fault/trace_skip,scan-trace-fault) ) > /dev/null
	@grep -m 1 'FAIL .*: chain 7: net .* reaches 2 scan inputs' $(CHECKS_DIR)/fault/trace_skip/trace.log
	@echo "PASS scan-trace-fault: the tracer stops on a cut chain and on a skipped flop"

# the tracer on two copies of a final netlist with spares: one spare flop's QN drives its cluster's inv0, and one flop
# deep in chain 7 is skipped with its SI tied like a spare's, so neither may pass as a spare
scan-spare-fault: $(CHECKS_CELLS)/done
	@test -f $(CHECKS_FINAL_NETLIST) || { echo "FAIL scan-spare-fault: no netlist $(CHECKS_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/fault/spare_good $(CHECKS_DIR)/fault/spare_load $(CHECKS_DIR)/fault/spare_tied
	@$(call scan_trace,$(CHECKS_FINAL_NETLIST),$(CHECKS_DIR)/fault/spare_good,scan-spare-fault)
	@grep -q ', [1-9][0-9]* spare flip-flops off the chains$$' $(CHECKS_DIR)/fault/spare_good/trace.log \
	  || { echo "FAIL scan-spare-fault: no spare flip-flop in $(CHECKS_FINAL_NETLIST)"; exit 1; }
	@cluster=$$(grep -m 1 -o 'spare_[a-z0-9_]*_[0-9]*_flop0\b' $(CHECKS_FINAL_NETLIST)); cluster=$${cluster%_flop0}; \
	echo "$$cluster" > $(CHECKS_DIR)/fault/spare_cluster.txt; \
	CLUSTER=$$cluster perl -pe 's/(\b\Q$$ENV{CLUSTER}\E_flop0 \()/$$1.QN(spare_fault_qn),\n    /; \
	  s/(\b\Q$$ENV{CLUSTER}\E_inv0 \(\.A\()\Q$$ENV{CLUSTER}\E_zero\)/$$1spare_fault_qn)/' \
	  $(CHECKS_FINAL_NETLIST) > $(CHECKS_DIR)/fault/spare_load.v
	@test $$(diff $(CHECKS_FINAL_NETLIST) $(CHECKS_DIR)/fault/spare_load.v | grep -c '^>') -eq 3
	@! ( $(call scan_trace,$(CHECKS_DIR)/fault/spare_load.v,$(CHECKS_DIR)/fault/spare_load,scan-spare-fault) ) > /dev/null
	@grep -m 1 "FAIL .*: 1 scan flops are on no chain, the first $$(cat $(CHECKS_DIR)/fault/spare_cluster.txt)_flop0$$" \
	  $(CHECKS_DIR)/fault/spare_load/trace.log
	@$(call scan_skip,$(CHECKS_DIR)/fault/spare_good,$(CHECKS_DIR)/fault/spare_skip.v); \
	SKIPPED="$$skipped" TIE="$$(cat $(CHECKS_DIR)/fault/spare_cluster.txt)_zero" \
	  perl -pe 'if (/^\s*\w+\s+\Q$$ENV{SKIPPED}\E\s+\(/ .. /\);\s*$$/) { s/\.SI\([^)]*\)/.SI($$ENV{TIE})/ }' \
	  $(CHECKS_DIR)/fault/spare_skip.v > $(CHECKS_DIR)/fault/spare_tied.v; \
	test $$(diff $(CHECKS_FINAL_NETLIST) $(CHECKS_DIR)/fault/spare_tied.v | grep -c '^>') -eq 2 \
	  || { echo "FAIL scan-spare-fault: not two lines changed in $(CHECKS_DIR)/fault/spare_tied.v"; exit 1; }
	@! ( $(call scan_trace,$(CHECKS_DIR)/fault/spare_tied.v,$(CHECKS_DIR)/fault/spare_tied,scan-spare-fault) ) > /dev/null
	@grep -m 1 'FAIL .*: 1 scan flops are on no chain, the first ' $(CHECKS_DIR)/fault/spare_tied/trace.log
	@echo "PASS scan-spare-fault: a spare flop that drives a load and a skipped flop tied like a spare both fail"
