# CTRL.ENABLE timing probe in poppy, on every release's source

ENABLE_PROBE = tests/enable/oce_enable_probe_tb.sv
ENABLE_FIGURE ?= 3
ENABLE_SLOTS ?= 3
ENABLE_TREES = 1.0:. 1.1:$(BUILD)/eco/tree 2.0:$(BUILD)/slot96/tree 2.1:$(BUILD)/slot96_lp/tree 3.0:$(BUILD)/slot64/tree

# Run the probe in one source tree: release, tree, log, expected figure
enable_probe_run = cd $(2) && poppy sim \
	$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/macros/*.v \
	$(CURDIR)/$(ENABLE_PROBE) -v $(UNIT_CELLS) --top oce_enable_probe_tb --seed 1 +expect=$(4) +slots=$(ENABLE_SLOTS) > $(3) 2>&1

.PHONY: enable-timing enable-timing-negative

# Every release must show the figure of the interface document, section Transmit
enable-timing: SHELL = /bin/bash
enable-timing: eco-tree slot96-tree lp-tree s64-tree
	@mkdir -p $(ENABLE_DIR)
	@failed=""; for entry in $(ENABLE_TREES); do \
		release=$${entry%%:*}; tree=$${entry#*:}; log=$(abspath $(ENABLE_DIR))/probe_$$release.log; \
		echo "enable-timing: release $$release in $$tree"; \
		( $(call enable_probe_run,$$release,$$tree,$$log,$(ENABLE_FIGURE)) ); \
		grep -E '^enable-probe: (slot|disable,|enable,|the transmit)|^ENABLE FIGURE' $$log | sed "s/^/  $$release: /"; \
		grep -q '^ENABLE PROBE PASS' $$log || { grep '^FAIL' $$log | head -5; failed="$$failed $$release"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "enable-timing: FAIL in$$failed"; exit 1; fi; \
	echo "enable-timing: PASS, every release at A+$(ENABLE_FIGURE)"

# Each mutant of the 3.0 copy must fail the probe
enable-timing-negative: SHELL = /bin/bash
enable-timing-negative: enable-mutant-trees
	@failed=""; for mutant in $(ENABLE_MUTANTS); do \
		log=$(abspath $(ENABLE_DIR))/$$mutant/probe.log; \
		echo "enable-timing-negative: $$mutant"; \
		( $(call enable_probe_run,3.0,$(ENABLE_DIR)/$$mutant/tree,$$log,$(ENABLE_FIGURE)) ); \
		grep '^ENABLE FIGURE' $$log | sed 's/^/  /'; \
		if grep -q '^ENABLE PROBE PASS' $$log; then failed="$$failed $$mutant"; \
		elif ! grep -q '^ENABLE FIGURE .* N=' $$log; then echo "  the probe stopped before it measured"; failed="$$failed $$mutant"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "enable-timing-negative: FAIL the probe passed or stopped on$$failed"; exit 1; fi; \
	echo "enable-timing-negative: PASS, every mutant was caught"
