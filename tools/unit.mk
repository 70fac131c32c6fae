# Unit testbenches in poppy

UNIT_DIR = $(BUILD)/unit
UNIT_BENCHES = $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.f))))
UNIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: unit-test

# Run each unit testbench four-state from X, then the crypto package against the reference model's vectors,
# then the crypto package with one expected byte changed, which must fail
unit-test: SHELL = /bin/bash
unit-test:
	@mkdir -p $(UNIT_DIR)
	@set -o pipefail; for bench in $(UNIT_BENCHES); do \
		echo "unit: $$bench"; \
		poppy sim $$(grep -v '^#' tests/unit/$$bench.f) tests/unit/$$bench.sv -v $(UNIT_CELLS) --top $$bench --seed 1 \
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
