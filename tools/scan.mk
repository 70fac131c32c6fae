# Scan shift simulation with poppy

BUILD ?= build
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/6_final.v) $(BUILD)/pnr/3_place.v)
SCAN_CHAIN_LIST ?= $(BUILD)/pnr/logs/asap7/oce_endpoint/base/3_3_place_gp.log
SCAN_DIR = $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

# Prepare and run one flush on a netlist in a work folder
# A run passes only on exit 0 with the testbench's PASS line, so a time-out or a crash fails it.
# The cell models have no delays, so a flip-flop behind a clock gate must sample before the ungated ones
# change. poppy keeps that order. Verilator does not, and drops a bit wherever a chain passes from clk to
# axi_clk.
scan_flush_run = python3 tests/scan/scan_prepare.py --netlist $(1) --chains $(SCAN_CHAIN_LIST) --out $(2) && \
	timeout 600 poppy sim -f $(2)/scan.f -nospecify --top oce_scan_tb --seed $(SCAN_SEED) \
		--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) 2>&1 | tee $(2)/sim.log && \
	grep -q '^scan-flush: PASS' $(2)/sim.log

.PHONY: scan-flush scan-flush-negative

scan-flush: SHELL = /bin/bash
scan-flush:
	@echo "scan-flush: netlist $(SCAN_NETLIST), chains from $(SCAN_CHAIN_LIST)"
	set -o pipefail; $(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_DIR)/flush)

# Each broken copy must fail on a chain, not on a set-up error.
scan-flush-negative: SHELL = /bin/bash
scan-flush-negative:
	@set -o pipefail; for mode in swap tie; do \
		echo "scan-flush-negative: chain broken by $$mode"; \
		mkdir -p $(SCAN_DIR)/$$mode; \
		python3 tests/scan/break_chain.py --mode $$mode $(SCAN_NETLIST) $(SCAN_DIR)/$$mode/broken.v || exit 1; \
		if ( $(call scan_flush_run,$(SCAN_DIR)/$$mode/broken.v,$(SCAN_DIR)/$$mode) ) > $(SCAN_DIR)/$$mode/run.log 2>&1; then \
			echo "scan-flush-negative: FAIL the flush passed on a chain broken by $$mode"; exit 1; fi; \
		grep '^scan-flush: chain .* FAIL' $(SCAN_DIR)/$$mode/run.log || { tail -5 $(SCAN_DIR)/$$mode/run.log; \
			echo "scan-flush-negative: FAIL the flush stopped without a failing chain"; exit 1; }; \
	done; \
	echo "scan-flush-negative: PASS, both broken chains were found"

# Reset clear after the test-mode entry
# Each netlist runs twice in two states from random starts of different seeds: once through a plain reset,
# which writes the reference unload, and once straight into test mode, which must unload the same bits.
RESET_CLEAR_SEED ?= 1
RESET_CLEAR_GATE ?= u_regs.u_key_gate
RESET_CLEAR_GATE_FLOPS ?= u_regs.key_words

reset_clear_run = python3 tests/scan/scan_prepare.py --netlist $(1) --chains $(SCAN_CHAIN_LIST) --out $(2) && \
	python3 tests/scan/chain_order.py $(2)/netlist.v $(2)/chains.txt && \
	rm -f $(2)/reference.txt && \
	for mode in reset entry; do \
		[ $$mode = entry ] && seed=$$(( $(RESET_CLEAR_SEED) + 1 )) || seed=$(RESET_CLEAR_SEED); \
		echo "reset-clear: $$mode run from random start $$seed"; \
		timeout 600 poppy sim -f $(2)/scan.f tests/scan/oce_reset_clear_tb.sv -nospecify --top oce_reset_clear_tb \
			--seed $(SCAN_SEED) --two-state=random:$$seed --two-state-module oce_endpoint \
			--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
			+mode=$$mode +unload=$(2)/reference.txt +names=$(2)/chains.txt 2>&1 | tee $(2)/$$mode.log || exit 1; \
	done && \
	grep -q '^reset-clear: REFERENCE' $(2)/reset.log && grep -q '^reset-clear: PASS' $(2)/entry.log

.PHONY: reset-clear reset-clear-negative

reset-clear: SHELL = /bin/bash
reset-clear:
	@echo "reset-clear: netlist $(SCAN_NETLIST), chains from $(SCAN_CHAIN_LIST)"
	set -o pipefail; $(call reset_clear_run,$(SCAN_NETLIST),$(SCAN_DIR)/reset_clear)

# The broken copy must fail on the gate's own flip-flops, not on a set-up error or on another chain bit.
reset-clear-negative: SHELL = /bin/bash
reset-clear-negative:
	@set -o pipefail; mkdir -p $(SCAN_DIR)/reset_clear_gate; \
	python3 tests/scan/break_gate.py --gate $(RESET_CLEAR_GATE) $(SCAN_NETLIST) $(SCAN_DIR)/reset_clear_gate/broken.v || exit 1; \
	if ( $(call reset_clear_run,$(SCAN_DIR)/reset_clear_gate/broken.v,$(SCAN_DIR)/reset_clear_gate) ) \
		> $(SCAN_DIR)/reset_clear_gate/run.log 2>&1; then \
		echo "reset-clear-negative: FAIL the check passed with $(RESET_CLEAR_GATE) shut in reset"; exit 1; fi; \
	grep '^reset-clear: chain .* FAIL' $(SCAN_DIR)/reset_clear_gate/run.log || { tail -5 $(SCAN_DIR)/reset_clear_gate/run.log; \
		echo "reset-clear-negative: FAIL the check stopped without a failing chain"; exit 1; }; \
	grep -F '($(RESET_CLEAR_GATE_FLOPS)' $(SCAN_DIR)/reset_clear_gate/run.log > $(SCAN_DIR)/reset_clear_gate/found.log || { \
		echo "reset-clear-negative: FAIL no flip-flop of $(RESET_CLEAR_GATE_FLOPS) was reported"; exit 1; }; \
	head -8 $(SCAN_DIR)/reset_clear_gate/found.log; \
	echo "reset-clear-negative: PASS, the flip-flops behind $(RESET_CLEAR_GATE) survived the test-mode entry and were found"
