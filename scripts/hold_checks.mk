# Scan chain order against clock leaves

BUILD ?= build
SCAN_LEAF_PNR ?= $(BUILD)/pnr
SCAN_LEAF_NETLIST ?= $(SCAN_LEAF_PNR)/6_final.v
SCAN_LEAF_DIR ?= $(BUILD)/scan_leaf_order
SCAN_LEAF_CROSSED = tests/cases/scan_leaf_order_crossed.v

.PHONY: scan-leaf-order scan-leaf-order-negative

scan-leaf-order: SHELL = /bin/bash
scan-leaf-order:
	@test -f $(SCAN_LEAF_NETLIST) || { echo "scan-leaf-order: FAIL no final netlist $(SCAN_LEAF_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_LEAF_DIR)
	@set -o pipefail; python3 scripts/scan_leaf_order.py $(SCAN_LEAF_NETLIST) 2>&1 | tee $(SCAN_LEAF_DIR)/scan_leaf_order.log

# The planted netlist has two walkable chains of equal length whose every hop crosses a leaf, so only the order
# rule can fail it.
scan-leaf-order-negative: SHELL = /bin/bash
scan-leaf-order-negative:
	@mkdir -p $(SCAN_LEAF_DIR)
	@if python3 scripts/scan_leaf_order.py $(SCAN_LEAF_CROSSED) > $(SCAN_LEAF_DIR)/scan_leaf_order_negative.log 2>&1; then \
		echo "scan-leaf-order-negative: FAIL the check passed chains that cross a leaf at every hop"; exit 1; fi
	@grep -E '^scan_leaf_order: 8 cross-leaf hops, 3 leaves, 3 chain splits, limit 6 FAIL$$' \
		$(SCAN_LEAF_DIR)/scan_leaf_order_negative.log || { cat $(SCAN_LEAF_DIR)/scan_leaf_order_negative.log; \
		echo "scan-leaf-order-negative: FAIL the check stopped before it judged the order"; exit 1; }
	@echo "scan-leaf-order-negative: PASS, the crossed chains were caught"
