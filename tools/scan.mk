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
