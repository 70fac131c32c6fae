# Release 3.1 function checks: the SRAM unit testbench without its 3.1 patch in poppy, macro port traces in Verilator

S64LP_SRAM_BENCH_DIR = $(S64LP_WORK)/sram_bench_unpatched
S64LP_SRAM_BENCH = poppy sim $$(grep -v '^\#' tests/unit/oce_sram_tb.f) $(UNIT_LIBRARY) --top oce_sram_tb --seed 1

.PHONY: s64lp-sram-bench-unpatched s64lp-trace-compare s64lp-trace-compare-negative

# Run the locked SRAM unit testbench of the checkout, without the scan_en ties of the 3.1 test patch, against the
# copy's RTL, and the copy's patched testbench beside it
# The unpatched testbench leaves the wrappers' scan_en open. Each gate's clock then goes to X every cycle, which
# the macro models take as an edge, so the testbench cannot see a gate's enable. It must pass on a correct copy
# and on one with a wrong enable alike, and the target fails if it does not. The patched result is printed for
# comparison and is judged by s64lp-unit-test.
s64lp-sram-bench-unpatched: SHELL = /bin/bash
s64lp-sram-bench-unpatched: s64lp-tree
	@mkdir -p $(S64LP_SRAM_BENCH_DIR)
	@! grep -q scan_en tests/unit/oce_sram_tb.sv || \
		{ echo "s64lp-sram-bench-unpatched: FAIL the checkout's SRAM unit testbench connects scan_en"; exit 1; }
	@grep -q scan_en $(S64LP_TREE)/tests/unit/oce_sram_tb.sv || \
		{ echo "s64lp-sram-bench-unpatched: FAIL the copy's SRAM unit testbench does not tie scan_en"; exit 1; }
	@echo "s64lp-sram-bench-unpatched: tests/unit/oce_sram_tb.sv of the checkout on the RTL of $(S64LP_TREE)"
	@cd $(S64LP_TREE) && $(S64LP_SRAM_BENCH) $(CURDIR)/tests/unit/oce_sram_tb.sv > $(S64LP_SRAM_BENCH_DIR)/unpatched.log 2>&1; \
		echo $$? > $(S64LP_SRAM_BENCH_DIR)/unpatched.status
	@cd $(S64LP_TREE) && $(S64LP_SRAM_BENCH) tests/unit/oce_sram_tb.sv > $(S64LP_SRAM_BENCH_DIR)/patched.log 2>&1; \
		echo $$? > $(S64LP_SRAM_BENCH_DIR)/patched.status
	@for bench in patched unpatched; do \
		line=$$(grep -E '^(PASS|FAIL|Error|ERROR)|FAIL oce_sram_tb' $(S64LP_SRAM_BENCH_DIR)/$$bench.log | tail -1); \
		echo "  $$bench testbench: exit $$(cat $(S64LP_SRAM_BENCH_DIR)/$$bench.status), $${line:-no result line}"; \
	done
	@if [ "$$(cat $(S64LP_SRAM_BENCH_DIR)/unpatched.status)" = 0 ] && \
		grep -q '^PASS oce_sram_tb$$' $(S64LP_SRAM_BENCH_DIR)/unpatched.log; then \
		echo "s64lp-sram-bench-unpatched: PASS the unpatched testbench passes, as expected, because with scan_en open it" \
			"cannot see the gate enables"; \
	else \
		echo "s64lp-sram-bench-unpatched: FAIL the unpatched testbench failed, not as expected, see $(S64LP_SRAM_BENCH_DIR)/unpatched.log"; \
		exit 1; \
	fi

# Compare the macro port traces of every bench run on the 3.0 and 3.1 copies
S64LP_TRACE_DIR = $(S64LP_DIR)/macro_trace
S64LP_TRACE_JOBS ?= 4

s64lp-trace-compare: s64-tree s64lp-tree
	python3 scripts/macro_trace.py --copy 3.0=$(S64_TREE) --copy 3.1=$(S64LP_TREE) --out $(S64LP_TRACE_DIR) \
		--jobs $(S64LP_TRACE_JOBS)

# The same against a 3.1 copy whose write clock gate opens one cycle after the write strobe, which must fail
# The faulted copy is the 3.0 copy with the 3.1 patches applied after the fault, and must differ from the 3.1
# copy in the 64x64 wrapper alone.
S64LP_LATE_FAULT = tests/faults/s64lp_strobe_late_at_gate.patch
S64LP_LATE_DIR = $(S64LP_DIR)/strobe_late

s64lp-trace-compare-negative: SHELL = /bin/bash
s64lp-trace-compare-negative: s64-tree s64lp-tree
	@rm -rf $(S64LP_LATE_DIR)
	@mkdir -p $(S64LP_LATE_DIR)/patches/slot64_lp/patches
	@cp $(S64LP_OWN_PATCHES) $(S64LP_LATE_DIR)/patches/slot64_lp/patches/
	@patch -p1 --no-backup-if-mismatch -s -d $(S64LP_LATE_DIR)/patches < $(S64LP_LATE_FAULT) || \
		{ echo "s64lp-trace-compare-negative: FAIL $(S64LP_LATE_FAULT) does not apply"; exit 1; }
	@cp -r $(S64_TREE) $(S64LP_LATE_DIR)/tree
	@for patch in $(S64LP_LATE_DIR)/patches/slot64_lp/patches/*.patch; do \
		patch -p1 --no-backup-if-mismatch -s -d $(S64LP_LATE_DIR)/tree < $$patch || \
			{ echo "s64lp-trace-compare-negative: FAIL the faulted $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@changed=$$(diff -rq $(S64LP_TREE) $(S64LP_LATE_DIR)/tree | sed 's|.*/tree/||; s| differ$$||'); \
		if [ "$$changed" != "rtl/oce_sram_64x64.v" ]; then \
			echo "s64lp-trace-compare-negative: FAIL the faulted copy differs from the 3.1 copy in: $$changed"; exit 1; fi
	@echo "s64lp-trace-compare-negative: $(S64LP_LATE_FAULT) planted in $(S64LP_LATE_DIR)/tree"
	@set -o pipefail; if python3 scripts/macro_trace.py --copy 3.0=$(S64_TREE) --copy 3.1_late=$(S64LP_LATE_DIR)/tree \
		--out $(S64LP_TRACE_DIR) --jobs $(S64LP_TRACE_JOBS) | tee $(S64LP_LATE_DIR)/compare.log; then \
		echo "s64lp-trace-compare-negative: FAIL the traces of the late strobe copy passed"; exit 1; fi
	@grep -q '^macro-trace: FAIL the macro port traces differ' $(S64LP_LATE_DIR)/compare.log || \
		{ echo "s64lp-trace-compare-negative: FAIL the comparison stopped before it compared the traces"; exit 1; }
	@echo "s64lp-trace-compare-negative: PASS, the late write strobe was caught"
