# Stage slack correlation: stage timing on laypnr, sign-off timing on openroad

BUILD ?= build
LAYPNR ?= /usr/local/bin/laypnr
CORRELATE_DIR = $(BUILD)/correlate
CORRELATE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CORRELATE_SDC = constraints/func.sdc

# Slow-corner Liberty: every flavour's cells, then the macros
CORRELATE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(firstword $(sort $(wildcard $(CORRELATE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(CORRELATE_LIB_DIR)/$(macro).lib)

# Stage layouts
# The floorplan is where the flow spends the placement margin: its repair times the netlist with ideal clocks
# and no wires.
CORRELATE_LAYOUT_floorplan = $(BUILD)/pnr/2_floorplan.odb
CORRELATE_LAYOUT_place = $(BUILD)/pnr/3_place.odb
CORRELATE_LAYOUT_cts = $(BUILD)/pnr/4_cts.odb
CORRELATE_LAYOUT_grt = $(BUILD)/pnr/5_1_grt.odb
CORRELATE_STAGES = floorplan place cts grt

correlate_run = STAGE=$(1) OUTPUT=$(CORRELATE_DIR)/$(1).slack LIBERTY="$(CORRELATE_LIBS)" SDC=$(CORRELATE_SDC) \
	LAYER_RC=$(BUILD)/tech/layer_rc.tcl

.PHONY: correlate-slack correlate-slack-negative

correlate-slack: SHELL = /bin/bash
correlate-slack:
	@for file in $(foreach stage,$(CORRELATE_STAGES),$(CORRELATE_LAYOUT_$(stage))) $(BUILD)/pnr/6_final.def $(BUILD)/tech/tech.tcl; do \
		test -f $$file || { echo "correlate-slack: FAIL no $$file"; exit 1; }; done
	@mkdir -p $(CORRELATE_DIR)
	@set -o pipefail; $(foreach stage,$(CORRELATE_STAGES), \
		$(call correlate_run,$(stage)) LAYOUT=$(CORRELATE_LAYOUT_$(stage)) $(LAYPNR) -threads 4 -exit scripts/correlate_slack.tcl 2>&1 \
		| tee $(CORRELATE_DIR)/$(stage).log | grep '^correlate_slack:' &&) true
	@set -o pipefail; $(call correlate_run,signoff) LAYOUT=$(BUILD)/pnr/6_final.def SPEF=$(CORRELATE_DIR)/signoff.spef \
		openroad -no_init -threads 4 -exit scripts/correlate_slack.tcl 2>&1 \
		| tee $(CORRELATE_DIR)/signoff.log | grep '^correlate_slack:'
	@$(PNR_FLOW) print-SETUP_SLACK_MARGIN print-OCE_SETUP_MARGIN_CTS print-OCE_SETUP_MARGIN_GRT > $(CORRELATE_DIR)/flow_margins.txt
	@python3 scripts/flow_margins.py $(CORRELATE_DIR)/flow_margins.txt $(CORRELATE_DIR)/margins.tcl
	@set -o pipefail; STAGE=compare TABLE_DIR=$(CORRELATE_DIR) TECH_TCL=$(CORRELATE_DIR)/margins.tcl OUTPUT=$(CORRELATE_DIR)/shift.txt \
		tclsh scripts/correlate_slack.tcl 2>&1 | tee $(CORRELATE_DIR)/compare.log

# The comparison judges the stage margins that the layout's own settings gave the flow, read back from the stock
# flow with those settings, so a grade that sets its own margins is judged on them.
# Margins of 0 ps stand in for a set-up that ignores the measured shift.
correlate-slack-negative: SHELL = /bin/bash
correlate-slack-negative:
	@test -f $(CORRELATE_DIR)/signoff.slack || { echo "correlate-slack-negative: FAIL run correlate-slack first"; exit 1; }
	@test -f $(CORRELATE_DIR)/margins.tcl || { echo "correlate-slack-negative: FAIL run correlate-slack first"; exit 1; }
	@sed -E 's/^set (setup_margin_[a-z]+) .*/set \1 0/' $(CORRELATE_DIR)/margins.tcl > $(CORRELATE_DIR)/tech_no_margin.tcl
	@if STAGE=compare TABLE_DIR=$(CORRELATE_DIR) TECH_TCL=$(CORRELATE_DIR)/tech_no_margin.tcl OUTPUT=$(CORRELATE_DIR)/shift_negative.txt \
		tclsh scripts/correlate_slack.tcl > $(CORRELATE_DIR)/compare_negative.log 2>&1; then \
		echo "correlate-slack-negative: FAIL the comparison passed margins of 0 ps"; exit 1; fi
	@grep -E '^correlate_slack: .* FAIL$$' $(CORRELATE_DIR)/compare_negative.log || { \
		echo "correlate-slack-negative: FAIL the comparison stopped before it judged a stage"; exit 1; }
	@echo "correlate-slack-negative: PASS, margins of 0 ps were caught"
