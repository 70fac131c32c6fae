# Layer RC correlation

BUILD ?= build
CORRELATE_DIR = $(BUILD)/correlate
CORRELATE_DEF = $(BUILD)/pnr/6_final.def
CORRELATE_LAYER_RC = $(BUILD)/tech/layer_rc.tcl

.PHONY: correlate-rc correlate-rc-negative

correlate-rc: SHELL = /bin/bash
correlate-rc:
	@test -f $(CORRELATE_DEF) || { echo "correlate-rc: FAIL no routed layout $(CORRELATE_DEF)"; exit 1; }
	@mkdir -p $(CORRELATE_DIR)
	@echo "correlate-rc: $(CORRELATE_DEF)"
	@set -o pipefail; LAYOUT_DEF=$(CORRELATE_DEF) LAYER_RC=$(CORRELATE_LAYER_RC) \
		openroad -no_init -threads 4 -exit scripts/correlate_rc.tcl 2>&1 \
		| tee $(CORRELATE_DIR)/correlate_rc.log | grep '^correlate_rc:'

# M4 capacitance raised by 10% stands in for a set-up that has drifted from extraction.
correlate-rc-negative: SHELL = /bin/bash
correlate-rc-negative:
	@test -f $(CORRELATE_DEF) || { echo "correlate-rc-negative: FAIL no routed layout $(CORRELATE_DEF)"; exit 1; }
	@mkdir -p $(CORRELATE_DIR)
	@awk '$$1 == "set_layer_rc" && $$3 == "M4" { $$7 = sprintf("%.5e", $$7 * 1.1) } { print }' \
		$(CORRELATE_LAYER_RC) > $(CORRELATE_DIR)/layer_rc_skewed.tcl
	@if LAYOUT_DEF=$(CORRELATE_DEF) LAYER_RC=$(CORRELATE_DIR)/layer_rc_skewed.tcl \
		openroad -no_init -threads 4 -exit scripts/correlate_rc.tcl > $(CORRELATE_DIR)/correlate_rc_negative.log 2>&1; then \
		echo "correlate-rc-negative: FAIL the check passed a set-up with M4 capacitance 10% high"; exit 1; fi
	@grep -E '^correlate_rc: M4 .* FAIL$$' $(CORRELATE_DIR)/correlate_rc_negative.log || { \
		echo "correlate-rc-negative: FAIL the check stopped before it compared M4"; exit 1; }
	@echo "correlate-rc-negative: PASS, the skewed M4 capacitance was caught"
