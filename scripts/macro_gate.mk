# Macro clock gate table of release 3.1

GATE_TABLE = slot64_lp/gate_table.tsv
# The 3.0 sign-off's output folder, with power/instances.tsv, its macro Liberty and the activity
GATE_SIGNOFF_DIR ?= $(BUILD)/signoff/oce_endpoint_slot64
GATE_LAYOUT ?= $(BUILD)/slot64/pnr/6_final.def
GATE_SPEF ?= $(GATE_SIGNOFF_DIR)/parasitics/SS.spef
GATE_SLACK = $(MEASURE_DIR)/strobe_slack.rpt
GATE_COST = $(MEASURE_DIR)/gate_cost.tsv
# A typical leaf slew at the typical corner, for the gate's clock pin
GATE_CLOCK_SLEW_PS ?= 30

GATE_TABLE_INPUTS = --instances $(GATE_SIGNOFF_DIR)/power/instances.tsv --report $(GATE_SIGNOFF_DIR)/report.json \
	--activity $(GATE_SIGNOFF_DIR)/activity/activity.tcl --slack $(GATE_SLACK) --cost $(GATE_COST)

.PHONY: s64lp-strobe-slack s64lp-gate-cost s64lp-gate-table s64lp-gate-table-negative

# Setup slack at each macro strobe pin of the 3.0 layout, at the slow corner with the sign-off's parasitics
s64lp-strobe-slack: SHELL = /bin/bash
s64lp-strobe-slack: s64-tree
	@test -f $(GATE_LAYOUT) || { echo "s64lp-strobe-slack: FAIL no layout $(GATE_LAYOUT)"; exit 1; }
	@test -f $(GATE_SPEF) || { echo "s64lp-strobe-slack: FAIL no parasitics $(GATE_SPEF)"; exit 1; }
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; LAYOUT=$(abspath $(GATE_LAYOUT)) SPEF=$(abspath $(GATE_SPEF)) LIBERTY="$(CLOCK_LIBS_slow)" \
		SDC=$(S64_TREE)/constraints/func.sdc OUTPUT=$(abspath $(GATE_SLACK)) \
		timeout 1800 openroad -no_init -threads 4 -exit scripts/macro_strobe_slack.tcl 2>&1 | \
		tee $(MEASURE_DIR)/strobe_slack.log | grep '^macro_strobe_slack:'
	@grep -q '^macro_strobe_slack: wrote' $(MEASURE_DIR)/strobe_slack.log || \
		{ echo "s64lp-strobe-slack: FAIL see $(MEASURE_DIR)/strobe_slack.log"; exit 1; }
	@echo "s64lp-strobe-slack: PASS wrote $(GATE_SLACK)"

# Power of one gate at the typical corner
s64lp-gate-cost: SHELL = /bin/bash
s64lp-gate-cost:
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; LIBERTY="$(call corner_libs,TT)" OUTPUT=$(abspath $(GATE_COST)) PERIOD_PS=1176 \
		SLEW_PS=$(GATE_CLOCK_SLEW_PS) sta -no_init -exit scripts/clock_gate_cost.tcl 2>&1 | \
		tee $(MEASURE_DIR)/gate_cost.log | grep '^clock_gate_cost:'
	@grep -q '^clock_gate_cost: wrote' $(MEASURE_DIR)/gate_cost.log || \
		{ echo "s64lp-gate-cost: FAIL see $(MEASURE_DIR)/gate_cost.log"; exit 1; }

# Generate the table from the sign-off's instance list, the duty log, the slack report and the gate's power
s64lp-gate-table: s64lp-duty s64lp-strobe-slack s64lp-gate-cost
	python3 scripts/macro_gate_table.py $(GATE_TABLE_INPUTS) --duty $(MEASURE_DIR)/duty.log --out $(GATE_TABLE) \
		--command "make s64lp-gate-table GATE_SIGNOFF_DIR=$(GATE_SIGNOFF_DIR)"

# A duty log without the reorder buffer's line must fail the table
s64lp-gate-table-negative:
	@test -f $(MEASURE_DIR)/duty.log || { echo "s64lp-gate-table-negative: FAIL run make s64lp-duty first"; exit 1; }
	@grep -v 'u_rob\.u_clock_duty' $(MEASURE_DIR)/duty.log > $(MEASURE_DIR)/duty_without_rob.log
	@if python3 scripts/macro_gate_table.py $(GATE_TABLE_INPUTS) --duty $(MEASURE_DIR)/duty_without_rob.log \
		--out $(MEASURE_DIR)/gate_table_negative.tsv > $(MEASURE_DIR)/gate_table_negative.log 2>&1; then \
		echo "s64lp-gate-table-negative: FAIL the table was written without the reorder buffer's duty"; exit 1; fi
	@grep '^macro-gate-table: FAIL no duty of u_rob' $(MEASURE_DIR)/gate_table_negative.log || \
		{ echo "s64lp-gate-table-negative: FAIL the table was refused for another reason"; \
		cat $(MEASURE_DIR)/gate_table_negative.log; exit 1; }
	@echo "s64lp-gate-table-negative: PASS a duty log without a pin is refused"

# Power on each macro clock pin in the 3.0 and 3.1 sign-off runs
PIN_POWER_BEFORE ?= $(BUILD)/signoff/oce_endpoint_slot64
PIN_POWER_AFTER ?= $(BUILD)/signoff/oce_endpoint_slot64_lp
PIN_POWER_DIR = $(BUILD)/macro_pin_power

.PHONY: macro-pin-power macro-pin-power-negative

macro-pin-power:
	python3 scripts/macro_pin_power.py $(PIN_POWER_BEFORE) $(PIN_POWER_AFTER) --names 3.0.1 3.1

# A 3.1 run whose activity lacks the reorder buffer's leaf buffer must fail
macro-pin-power-negative:
	@test -f $(PIN_POWER_AFTER)/activity/activity.tcl || { echo "macro-pin-power-negative: FAIL no activity in $(PIN_POWER_AFTER)"; exit 1; }
	@rm -rf $(PIN_POWER_DIR) && mkdir -p $(PIN_POWER_DIR)/bad/activity
	@ln -s $(abspath $(PIN_POWER_AFTER))/power $(PIN_POWER_DIR)/bad/power
	@grep -v 'u_rob\.u_mem_clk_clock[0-9]*\.Y' $(PIN_POWER_AFTER)/activity/activity.tcl > $(PIN_POWER_DIR)/bad/activity/activity.tcl
	@if python3 scripts/macro_pin_power.py $(PIN_POWER_DIR)/bad > $(PIN_POWER_DIR)/bad.log; then \
		echo "macro-pin-power-negative: FAIL the table was written without the reorder buffer's clock"; exit 1; fi
	@grep '^macro-pin-power: FAIL no leaf buffer activity of u_rob.u_mem/clk' $(PIN_POWER_DIR)/bad.log || \
		{ echo "macro-pin-power-negative: FAIL the script stopped for another reason"; cat $(PIN_POWER_DIR)/bad.log; exit 1; }
	@echo "macro-pin-power-negative: PASS an activity without a pin's leaf buffer is refused"
