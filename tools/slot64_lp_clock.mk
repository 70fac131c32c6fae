# Macro clock gate checks of release 3.1 with laypnr

MACRO_CLOCK_TABLE = slot64_lp/macro_clock_3_0.tsv
MACRO_CLOCK_LAYOUTS = $(wildcard $(addprefix $(BUILD)/pnr/,4_cts.odb 5_1_grt.odb 6_final.odb))
MACRO_CLOCK_BYPASS_PIN = u_cmdq0.u_mem/rclk
MACRO_CLOCK_BYPASS_GATE = u_cmdq0.u_rclk_gate.u_cell

.PHONY: macro-clock-check macro-clock-check-negative macro-clock-report macro-clock-report-negative \
	s64lp-macro-clock-check s64lp-macro-clock-check-negative s64lp-macro-clock-report s64lp-macro-clock-report-negative \
	s64lp-macro-clock-table

# Structure of the macro clocks in every layout from the clock tree on
# Each stage's layout is read, so a clock tree rebuilt under an older routed layout is judged as well.
macro-clock-check: SHELL = /bin/bash
macro-clock-check:
	@test -n "$(MACRO_CLOCK_LAYOUTS)" || { echo "macro-clock-check: FAIL no layout with a clock tree in $(BUILD)/pnr"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; failed=""; for layout in $(MACRO_CLOCK_LAYOUTS); do \
		LAYOUT=$$layout MACRO_GATES="$(S64LP_MACRO_GATES)" $(LAYPNR) -exit scripts/macro_clock_check.tcl 2>&1 \
			| tee $(CHECK_DIR)/macro_clock_check_$$(basename $$layout .odb).log | grep '^macro_clock_check:' \
			|| failed="$$failed $$(basename $$layout)"; \
	done; \
	if [ -n "$$failed" ]; then echo "macro-clock-check: FAIL in$$failed"; exit 1; fi; \
	echo "macro-clock-check: PASS"

# A copy of the latest layout with one macro pin moved onto the clock net of its gate must fail.
macro-clock-check-negative: SHELL = /bin/bash
macro-clock-check-negative:
	@test -n "$(MACRO_CLOCK_LAYOUTS)" || { echo "macro-clock-check-negative: FAIL no layout with a clock tree"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@LAYOUT=$(lastword $(MACRO_CLOCK_LAYOUTS)) BYPASS_PIN=$(MACRO_CLOCK_BYPASS_PIN) BYPASS_GATE=$(MACRO_CLOCK_BYPASS_GATE) \
		BYPASS_LAYOUT=$(CHECK_DIR)/macro_clock_bypass.odb $(LAYPNR) -exit scripts/macro_clock_bypass.tcl 2>&1 \
		| grep '^macro_clock_bypass:'
	@test -f $(CHECK_DIR)/macro_clock_bypass.odb || { echo "macro-clock-check-negative: FAIL the copy was not written"; exit 1; }
	@LAYOUT=$(CHECK_DIR)/macro_clock_bypass.odb MACRO_GATES="$(S64LP_MACRO_GATES)" $(LAYPNR) -exit scripts/macro_clock_check.tcl \
		> $(CHECK_DIR)/macro_clock_check_negative.log 2>&1; status=$$?; rm -f $(CHECK_DIR)/macro_clock_bypass.odb; \
	grep '^macro_clock_check:.* FAIL' $(CHECK_DIR)/macro_clock_check_negative.log; \
	if [ $$status = 0 ]; then echo "macro-clock-check-negative: FAIL the check passed the moved pin"; exit 1; fi; \
	grep -q 'FAIL $(MACRO_CLOCK_BYPASS_PIN) reaches clk through no gate' $(CHECK_DIR)/macro_clock_check_negative.log || { \
		echo "macro-clock-check-negative: FAIL the check did not name $(MACRO_CLOCK_BYPASS_PIN)"; exit 1; }; \
	echo "macro-clock-check-negative: PASS, the pin on the ungated tree was caught"

# Report the gates, leaf buffers and macro pins of the final layout at one corner: corner, extra settings
macro_clock_report_run = CORNER=$(1) SDC=constraints/func.sdc LIBERTY="$(CLOCK_LIBS_$(1))" LAYOUT=$(BUILD)/pnr/6_final.odb \
	SPEF=$(BUILD)/pnr/6_final.spef MACRO_GATES="$(S64LP_MACRO_GATES)" LATENCY_TABLE=$(MACRO_CLOCK_TABLE) $(2) \
	$(LAYPNR) -threads 4 -exit scripts/macro_clock_report.tcl 2>&1 | tee $(CHECK_DIR)/macro_clock_$(1)$(3).log \
	| grep '^macro_clock_report:'

macro-clock-report: SHELL = /bin/bash
macro-clock-report:
	@test -f $(BUILD)/pnr/6_final.odb || { echo "macro-clock-report: FAIL no final layout in $(BUILD)/pnr"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; failed=""; \
	$(foreach corner,slow fast,$(call macro_clock_report_run,$(corner)) || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "macro-clock-report: FAIL at$$failed"; exit 1; fi; \
	echo "macro-clock-report: PASS"

# A slew limit of 10 ps, and a 3.0 table without the first pin's row, must each fail.
macro-clock-report-negative: SHELL = /bin/bash
macro-clock-report-negative:
	@test -f $(BUILD)/pnr/6_final.odb || { echo "macro-clock-report-negative: FAIL no final layout in $(BUILD)/pnr"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; if $(call macro_clock_report_run,slow,SLEW_LIMIT=10,_negative_slew); then \
		echo "macro-clock-report-negative: FAIL the report passed a 10 ps slew limit"; exit 1; fi; \
	grep -q 'FAIL slew .* over the limit' $(CHECK_DIR)/macro_clock_slow_negative_slew.log || { \
		echo "macro-clock-report-negative: FAIL the report stopped before it judged the slews"; exit 1; }
	@first=$$(echo $(firstword $(S64LP_MACRO_GATES)) | sed 's/\.u_\([a-z]*\)_gate$$/.u_mem\/\1/'); \
	awk -F '\t' -v pin=$$first '$$1 != pin' $(MACRO_CLOCK_TABLE) > $(CHECK_DIR)/macro_clock_3_0_short.tsv; \
	set -o pipefail; if $(call macro_clock_report_run,slow,LATENCY_TABLE=$(CHECK_DIR)/macro_clock_3_0_short.tsv,_negative_table); then \
		echo "macro-clock-report-negative: FAIL the report passed a table without $$first"; exit 1; fi; \
	grep -q "FAIL $$first has no 3.0 latency" $(CHECK_DIR)/macro_clock_slow_negative_table.log || { \
		echo "macro-clock-report-negative: FAIL the report did not name $$first"; exit 1; }
	@echo "macro-clock-report-negative: PASS, the lowered slew limit and the missing 3.0 latency were caught"

# The same checks in the 3.1 copy
s64lp-macro-clock-check s64lp-macro-clock-check-negative s64lp-macro-clock-report s64lp-macro-clock-report-negative: s64lp-tree
	@echo "$@: in $(S64LP_TREE) with BUILD=$(S64LP_WORK)"
	@$(S64LP_MAKE) $(patsubst s64lp-%,%,$@) || { echo "$@: FAIL"; exit 1; }

# Latency of each macro clock pin in the released 3.0 layout
# Run once, in the checkout, on the 3.0 final layout that make s64-final rebuilds. The DEF must be the released
# one, so its sum is held to the release record before the table is written.
MACRO_CLOCK_RELEASE_DEF = build/slot64/pnr/6_final.def
MACRO_CLOCK_RELEASE_SPEF = build/slot64/pnr/6_final.spef

s64lp-macro-clock-table: SHELL = /bin/bash
s64lp-macro-clock-table:
	@grep -F '  $(MACRO_CLOCK_RELEASE_DEF)' runs/release_defs.sha256 | sha256sum --quiet -c || { \
		echo "s64lp-macro-clock-table: FAIL $(MACRO_CLOCK_RELEASE_DEF) is not the released 3.0 DEF"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(foreach corner,slow fast,CORNER=$(corner) SDC=constraints/func.sdc LIBERTY="$(CLOCK_LIBS_$(corner))" \
		LAYOUT=$(MACRO_CLOCK_RELEASE_DEF) SPEF=$(MACRO_CLOCK_RELEASE_SPEF) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads 4 -exit scripts/macro_clock_latency.tcl 2>&1 | tee $(CHECK_DIR)/macro_clock_latency_$(corner).log \
		| grep '^macro_clock_latency:' || exit 1;)
	@{ echo "# Generated by scripts/macro_clock_latency.tcl, do not edit"; \
	echo "# Command: make s64lp-macro-clock-table"; \
	echo "# DEF: $(MACRO_CLOCK_RELEASE_DEF)"; \
	echo "# DEF SHA-256: $$(sha256sum < $(MACRO_CLOCK_RELEASE_DEF) | cut -d' ' -f1)"; \
	echo "# SPEF SHA-256: $$(sha256sum < $(MACRO_CLOCK_RELEASE_SPEF) | cut -d' ' -f1)"; \
	echo "# Clock latency in ps at each macro clock pin, functional constraints, SPEF of the final layout"; \
	printf 'pin\tslow_ps\tfast_ps\n'; \
	join -t ' ' <(awk '$$1 == "macro_clock_latency:" && $$3 ~ /\// {print $$3, $$4}' $(CHECK_DIR)/macro_clock_latency_slow.log | sort) \
		<(awk '$$1 == "macro_clock_latency:" && $$3 ~ /\// {print $$3, $$4}' $(CHECK_DIR)/macro_clock_latency_fast.log | sort) | tr ' ' '\t'; \
	} > $(MACRO_CLOCK_TABLE)
	@test $$(grep -c '^u_' $(MACRO_CLOCK_TABLE)) = 16 || { echo "s64lp-macro-clock-table: FAIL the table has no 16 pins"; exit 1; }
	@echo "s64lp-macro-clock-table: PASS wrote $(MACRO_CLOCK_TABLE)"
