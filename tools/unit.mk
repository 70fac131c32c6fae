# Unit testbenches in poppy

UNIT_DIR = $(BUILD)/unit
UNIT_BENCHES = $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.f))))
UNIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The clock gate wrapper is read as a library beside the kit's cells, so a unit that gates its clock finds it
# without a change to its file list.
UNIT_LIBRARY = -v rtl/oce_clock_gate.v -v $(UNIT_CELLS)

.PHONY: unit-test

# Run each unit testbench four-state from X, then the crypto package against the reference model's vectors,
# then the crypto package with one expected byte changed, which must fail
unit-test: SHELL = /bin/bash
unit-test:
	@mkdir -p $(UNIT_DIR)
	@set -o pipefail; for bench in $(UNIT_BENCHES); do \
		echo "unit: $$bench"; \
		poppy sim $$(grep -v '^#' tests/unit/$$bench.f) tests/unit/$$bench.sv $(UNIT_LIBRARY) --top $$bench --seed 1 \
			> $(UNIT_DIR)/$$bench.log 2>&1 || { tail -20 $(UNIT_DIR)/$$bench.log; echo "unit: FAIL $$bench"; exit 1; }; \
		grep -E '^PASS' $(UNIT_DIR)/$$bench.log | tail -1; \
	done
	@echo "unit: oce_crypto_pkg_tb against the reference model's vectors"
	@poppy sim -Itests/cases tb/oce_crypto_pkg.sv tests/unit/oce_crypto_pkg_tb.sv --top oce_crypto_pkg_tb --seed 1 +repeat=200 \
		> $(UNIT_DIR)/oce_crypto_pkg_tb.log 2>&1 && grep -q '^CRYPTO PKG PASS' $(UNIT_DIR)/oce_crypto_pkg_tb.log \
		|| { tail -20 $(UNIT_DIR)/oce_crypto_pkg_tb.log; echo "unit: FAIL oce_crypto_pkg_tb"; exit 1; }
	@echo "unit: oce_crypto_pkg_tb with one expected byte changed, which must fail"
	@if poppy sim -Itests/cases tb/oce_crypto_pkg.sv tests/unit/oce_crypto_pkg_tb.sv --top oce_crypto_pkg_tb --seed 1 +corrupt=5 \
		> $(UNIT_DIR)/oce_crypto_pkg_corrupt.log 2>&1 || ! grep -q 'FAIL packet case 5' $(UNIT_DIR)/oce_crypto_pkg_corrupt.log; then \
		echo "unit: FAIL a changed byte was not caught"; exit 1; fi
	@echo "unit: PASS"

# Receive recovery of the 96-cycle and 64-cycle grades
# The keystream unit test runs alone in poppy, and its printed wait at the grade's unit count after a header
# that was not predicted must lie within the bound of the interface document, section Receive recovery.
# The negative run lowers the bound below the measured wait, which must fail.
RX_RECOVERY_DIR = $(BUILD)/rx_recovery
RX_RECOVERY_UNITS ?= 2
RX_RECOVERY_BOUND ?= 105
RX_RECOVERY_LOWERED ?= 104

.PHONY: rx-recovery rx-recovery-negative

$(RX_RECOVERY_DIR)/oce_keystream_tb.log: tests/unit/oce_keystream_tb.sv tests/unit/oce_keystream_tb.f $(shell grep -v '^#' tests/unit/oce_keystream_tb.f)
	@mkdir -p $(RX_RECOVERY_DIR)
	poppy sim $$(grep -v '^#' tests/unit/oce_keystream_tb.f) tests/unit/oce_keystream_tb.sv $(UNIT_LIBRARY) \
		--top oce_keystream_tb --seed 1 > $@.new 2>&1 || { tail -20 $@.new; echo "rx-recovery: FAIL the keystream unit test"; exit 1; }
	mv $@.new $@

rx-recovery: $(RX_RECOVERY_DIR)/oce_keystream_tb.log
	python3 scripts/rx_recovery.py $< $(RX_RECOVERY_BOUND) $(RX_RECOVERY_UNITS)

# A bound one cycle under the measured wait must fail.
rx-recovery-negative: $(RX_RECOVERY_DIR)/oce_keystream_tb.log
	@if python3 scripts/rx_recovery.py $< $(RX_RECOVERY_LOWERED) $(RX_RECOVERY_UNITS) > $(RX_RECOVERY_DIR)/negative.log; then \
		cat $(RX_RECOVERY_DIR)/negative.log; echo "rx-recovery-negative: FAIL a bound of $(RX_RECOVERY_LOWERED) cycles passed"; exit 1; fi
	@grep '^rx-recovery: FAIL .* over the bound' $(RX_RECOVERY_DIR)/negative.log || { cat $(RX_RECOVERY_DIR)/negative.log; \
		echo "rx-recovery-negative: FAIL the check stopped before it read the figure"; exit 1; }
	@echo "rx-recovery-negative: PASS, a bound of $(RX_RECOVERY_LOWERED) cycles was caught"
